// WHICH STORES A LOAD SEES
task automatic case_forward_visibility();
  store_request store;
  load_request same_cycle;
  load_request next_cycle;
  load_request other_thread;
  longint at;

  fill_drain_path(5, 4110);

  // a load and a store of one thread in one cycle: the load is older
  at = cycle + 2;
  store = push_store(0, address(REGION_HIT, 4100, 0), 8'hFF, 64'hFEDC_BA98_7654_3210, at);
  same_cycle = push_load(0, address(REGION_HIT, 4100, 0), 3, at);
  next_cycle = push_load(0, address(REGION_HIT, 4100, 0), 3, at + 1);
  expect_status(same_cycle, DATA, "load beside its same-cycle store");
  expect_status(next_cycle, DATA, "load one cycle after the store");
  if (same_cycle.resolved() && store.record != null && same_cycle.record.accepted != store.record.accepted)
    case_fail("load and store were not accepted in one cycle");
  if (same_cycle.resolved() && same_cycle.record.data == 64'hFEDC_BA98_7654_3210)
    case_fail("the same-cycle load saw the younger store");
  if (next_cycle.resolved() && next_cycle.record.data != 64'hFEDC_BA98_7654_3210)
    case_fail("the next load did not see the store");

  // stores of another thread are never forwarded
  store = push_store(1, address(REGION_HIT, 4101, 0), 8'hFF, 64'h1111_0000_1111_0000);
  wait_queues();
  other_thread = push_load(2, address(REGION_HIT, 4101, 0), 3);
  expect_status(other_thread, DATA, "load of another thread");
  if (other_thread.resolved() && other_thread.record.data == 64'h1111_0000_1111_0000)
    case_fail("a store of thread 1 was forwarded to thread 2");

  drain_chance = 100;
  quiesce();
endtask
