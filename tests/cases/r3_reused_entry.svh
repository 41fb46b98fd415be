// R3: A MISS-ENTRY MATCH WHOSE ENTRY IS FREED AND REALLOCATED BEFORE THE LOAD'S CYCLE 3
task automatic case_r3_reused_entry();
  load_request fillers [$];
  load_request reuse;
  load_request late;
  l2_line target;
  longint start;

  // thread 0 takes 25 entries and threads 1 to 7 one each, so the table is full
  l2_hold = 1'b1;
  for (int i = 0; i < 25; i++) fillers.push_back(push_load(0, address(REGION_CASE, 100 + i, 0), 3));
  for (int t = 1; t < THREADS; t++) fillers.push_back(push_load(t, address(REGION_CASE, 200 + t, 0), 3));
  foreach (fillers[i]) expect_status(fillers[i], MISS, "R3 filling the table");
  wait_entries(MISS_ENTRIES);
  step(40);

  // Line X fills in start to start+3 and its entry is free in start+4. Load K allocates it in its cycle 3
  // (start+4), and load L, which matched X in its cycle 1 (start+3), reaches cycle 3 one cycle later.
  target = l2_find(line_of(fillers[0].addr));
  if (target == null) begin
    case_fail("R3 line X was never requested");
    return;
  end
  start = cycle + 10;
  target.release_at = start;
  reuse = push_load(1, address(REGION_CASE, 300, 0), 3, start + 1);
  late = push_load(2, fillers[0].addr, 3, start + 2);
  expect_status(reuse, MISS, "R3 load K takes the entry that line X freed");
  expect_status(late, REPLAY, "R3 load L finds no entry for X and no free one");
  step(10);
  if (reuse.resolved() && reuse.record.entry != null && fillers[0].record.entry != null &&
      reuse.record.entry.id != fillers[0].record.entry.id)
    case_fail($sformatf("R3 scenario missed: K got entry %0d, X had %0d", reuse.record.entry.id, fillers[0].record.entry.id));
  quiesce();
endtask
