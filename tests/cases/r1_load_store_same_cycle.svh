// R1: A LOAD AND A STORE OF ONE THREAD TO ONE DOUBLEWORD IN ONE CYCLE
task automatic case_r1_load_store_same_cycle();
  logic [39:0] target;
  logic [63:0] original;
  load_request load;
  store_request store;
  int attempts;

  // Three older stores of thread 0 wait at the drain port, so the new store is not among the next drains and the
  // load allocates.
  target = address(REGION_CASE, 1, 0);
  original = model.read_doubleword(target[39:3]);
  drain_chance = 0;
  miss_chance = 0;
  for (int i = 0; i < 3; i++) void'(push_store(0, address(REGION_HIT, 2, i), 8'hFF, rng.word()));
  wait_queues();
  step(4);
  load = push_load(0, target, 3, cycle + 1);
  store = push_store(0, target, 8'hFF, 64'h5AA5_0F0F_C33C_9669, cycle + 1);
  wait_queues();
  if (load.record.accepted != store.record.accepted) case_fail("R1 load and store were not accepted in one cycle");
  expect_status(load, MISS, "R1 load beside its same-cycle store");

  // the store's drain waits for the fill while miss_ready is low
  drain_chance = 100;
  step(80);
  if (store.record.drained >= 0) case_fail("R1 store drained while the miss for its line was outstanding");
  miss_chance = 100;
  wait_written_back(load);
  if (load.resolved() && load.record.written_back && load.record.wb_data != original)
    case_fail($sformatf("R1 writeback %016h holds younger store bytes, expected %016h", load.record.wb_data, original));
  wait_drained(store);
  if (load.record.entry != null && store.record.drained >= 0 && store.record.drained <= load.record.entry.last_beat)
    case_fail("R1 store drained original the last fill beat of the older load's line");
  quiesce();

  // With nothing ahead the block may replay the load instead. Each reissue is younger than the store and must see it.
  target = address(REGION_CASE, 2, 0);
  original = model.read_doubleword(target[39:3]);
  load = push_load(0, target, 3, cycle + 1);
  store = push_store(0, target, 8'hFF, 64'h1234_5678_9ABC_DEF0, cycle + 1);
  wait_queues();
  wait_resolved(load);
  if (load.resolved() && load.record.status == MISS) begin
    wait_written_back(load);
    if (load.record.wb_data != original) case_fail("R1 same-cycle load received the younger store through its fill");
  end
  attempts = 0;
  while (attempts < 20) begin
    logic [63:0] seen;
    attempts++;
    step(3);
    load = push_load(0, target, 3);
    wait_resolved(load);
    if (!load.resolved() || load.record.status == REPLAY) continue;
    if (load.record.status == MISS) wait_written_back(load);
    seen = load.record.status == MISS ? load.record.wb_data : load.record.data;
    if (seen != 64'h1234_5678_9ABC_DEF0) case_fail($sformatf("R1 younger load read %016h, not the store", seen));
    break;
  end
  if (attempts >= 20) case_fail("R1 younger load replayed 20 times");
  quiesce();
endtask
