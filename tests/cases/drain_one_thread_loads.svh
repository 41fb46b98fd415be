// ONE THREAD THAT LOADS AND STORES IN EVERY CYCLE
// Thread 0 alone commits a store and presents an L1 hit in every cycle, and no load overlaps a buffered store. No
// other thread can be picked, so the drain reads thread 0 beside its loads and the buffer keeps up with the commits.
task automatic case_drain_one_thread_loads();
  int commits;
  int lookups;
  window_loads = 0;
  window_stores = 0;
  drain_chance = 100;
  miss_chance = 100;
  store_generator = GEN_THREAD0;
  load_generator = GEN_THREAD0_HITS;
  step(40);

  window_start = cycle;
  window_stop = cycle + 2000;
  wait_cycle(window_stop);
  commits = window_stores * 1000 / 2000;
  lookups = window_loads * 1000 / 2000;
  window_start = -1;
  window_stop = -1;
  $display("one thread alone: %0d commits and %0d lookups per 1,000 cycles over 2,000 cycles", commits, lookups);
  if (commits < 990) case_fail($sformatf("thread 0 alone committed %0d stores per 1,000 cycles, expected at least 990",
                                         commits));
  if (lookups < 990) case_fail($sformatf("thread 0 alone had %0d loads accepted per 1,000 cycles", lookups));
  quiesce();
endtask
