// BURSTS OF ONE THREAD'S STORES
// Each thread in turn fills its whole buffer while the drain port is stalled, then keeps committing while it drains
// alone, once with drain_ready always high and once with it high in half the cycles. Entries free and refill in the
// same cycles and st_ready toggles at the full mark.
task automatic case_drain_single_thread();
  store_request last;
  for (int pass = 0; pass < 2; pass++)
    for (int thread = 0; thread < THREADS; thread++) begin
      drain_chance = 0;
      for (int i = 0; i < STORE_ENTRIES; i++) void'(push_store(thread, address(REGION_HIT, 800 + thread, i % 8), 8'hFF, rng.word()));
      wait_queues();
      step(4);
      drain_chance = pass == 0 ? 100 : 50;
      for (int i = 0; i < 24; i++)
        last = push_store(thread, address(REGION_HIT, 810 + thread, i % 8), i % 5 == 0 ? 8'h0F : 8'hFF, rng.word());
      wait_drained(last);
    end
  quiesce();
endtask
