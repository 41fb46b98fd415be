// R10: A LOAD IN THE CYCLE ITS STORE'S DRAIN IS ACCEPTED READS L1
task automatic case_r10_load_at_drain();
  logic [39:0] target;
  logic [63:0] expected;
  store_request store;
  load_request early_load;
  load_request at_drain;
  longint drain_cycle;

  // the store covers bytes 0 to 3 of a line that misses L1, and waits at the drain port
  target = address(REGION_CASE, 3000, 0);
  drain_chance = 0;
  store = push_store(0, target, 8'h0F, 64'h7777_7777_A1B2_C3D4);
  wait_accepted(store);
  wait_presented(store);

  // L2 takes the drain in cycle d. The load of cycle d-1 still sees the store in its cycle 1 and replays on the
  // partial cover (2c). The load of cycle d finds the buffer without it and misses, and the fill carries the store.
  drain_cycle = cycle + 3;
  drain_force_cycle = drain_cycle;
  early_load = push_load(0, target, 3, drain_cycle - 1);
  at_drain = push_load(0, target, 3, drain_cycle);
  expect_status(early_load, REPLAY, "R10 load one cycle before the drain");
  expect_status(at_drain, MISS, "R10 load in the drain's cycle");
  if (store.record.drained != drain_cycle) case_fail($sformatf("R10 the drain was taken in cycle %0d, not %0d",
                                                               store.record.drained, drain_cycle));
  expected = merge_bytes(64'h7777_7777_A1B2_C3D4, 8'h0F, initial_doubleword(target[39:3]));
  wait_written_back(at_drain);
  if (at_drain.record.written_back && at_drain.record.wb_data != expected)
    case_fail($sformatf("R10 writeback %016h, expected %016h", at_drain.record.wb_data, expected));
  drain_force_cycle = -1;
  quiesce();
endtask
