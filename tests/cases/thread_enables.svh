// A THREAD SWITCHED OFF WITH WORK IN FLIGHT
task automatic case_thread_enables();
  store_request stores [$];
  load_request misses [$];
  load_request probe;
  store_request refused;
  longint stream_end;

  // thread 2 holds stores and outstanding misses
  drain_chance = 0;
  l2_hold = 1'b1;
  for (int i = 0; i < 6; i++) stores.push_back(push_store(2, address(REGION_HIT, 6000, i), 8'hFF, rng.word()));
  for (int i = 0; i < 3; i++) misses.push_back(push_load(2, address(REGION_CASE, 6001 + i, i), 3));
  foreach (misses[i]) expect_status(misses[i], MISS, "outstanding miss of thread 2");
  wait_queues();

  // Loads of threads 2 and 3 in every cycle around the write. Those near the write's window may see either value.
  stream_end = cycle + 260;
  for (longint c = cycle + 1; c < stream_end; c++)
    void'(push_load(c % 2 == 0 ? 2 : 3, address(REGION_HIT, 6010, int'(c % 8)), 3, c));
  step(20);
  write_register(0, 32'hFB);
  wait_queues();

  // new loads are answered REPLAY and new stores are refused
  expect_status(push_load(2, address(REGION_HIT, 6011, 0), 3), REPLAY, "load of a disabled thread");
  expect_status(push_load(3, address(REGION_HIT, 6011, 0), 3), DATA, "load of an enabled thread");
  refused = push_store(2, address(REGION_HIT, 6012, 0), 8'hFF, rng.word());
  step(40);
  if (refused.record != null) case_fail("a store of disabled thread 2 was accepted");
  store_queue.delete();

  // its buffered stores drain and its misses complete
  drain_chance = 100;
  l2_hold = 1'b0;
  l2_release_all();
  foreach (stores[i]) wait_drained(stores[i]);
  foreach (misses[i]) wait_written_back(misses[i]);
  write_register(0, 32'hFF);
  quiesce();
endtask
