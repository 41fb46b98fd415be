// R7: A CORE-DOMAIN RESET ALONE IN MID-TRAFFIC
task automatic case_r7_core_reset_alone();
  load_request first_load;
  store_request first_store;
  load_request misses [$];
  int granted;

  write_register(0, 32'h0F);
  write_register(2, 3);
  stress_traffic_on();
  step(400);

  // the core is reset with the block, so its queued traffic goes too
  core_reset_hold = 1'b1;
  step(12);
  load_generator = GEN_OFF;
  store_generator = GEN_OFF;
  reissue_replays = 1'b0;
  reissue.delete();
  load_queue.delete();
  store_queue.delete();
  junk_idle = 1'b0;

  // a load of disabled thread 6 and a store of thread 1 wait for the first cycle that takes them
  first_load = push_load(6, address(REGION_HIT, 2000, 0), 3);
  first_store = push_store(1, address(REGION_HIT, 2001, 0), 8'hFF, 64'h0123_4567_89AB_CDEF);
  core_reset_hold = 1'b0;
  expect_status(first_load, REPLAY, "R7 thread 6 is still disabled after a core reset");
  wait_accepted(first_store);
  if (first_load.resolved() && first_load.record.accepted != model.active_since)
    case_fail("R7 the first load was not taken in the first cycle of ld_ready");
  if (first_store.record != null && first_store.record.accepted != model.active_since)
    case_fail("R7 the first store was not taken in the first cycle of st_ready");
  quiesce();

  // R = 3 survived: thread 0 may hold 32 - 8 * 3 + 3 = 11 entries
  l2_hold = 1'b1;
  for (int i = 0; i < 14; i++) misses.push_back(push_load(0, address(REGION_CASE, 2100 + i, 0), 3));
  granted = 0;
  foreach (misses[i]) begin
    wait_resolved(misses[i]);
    if (misses[i].resolved() && misses[i].record.status == MISS) granted++;
  end
  if (granted != 11) case_fail($sformatf("R7 thread 0 allocated %0d entries after the reset, expected 11 with R = 3", granted));
  quiesce();
  write_register(0, 32'hFF);
  write_register(2, 1);
endtask
