// PROTOCOL MODEL: FOURTH FILL BEAT AGAINST A NEW ALLOCATION OF ITS OWN ENTRY
// Threads 1 to 7 hold 31 entries that L2 does not answer, so E is the only free entry. Load A of thread 0 allocates
// E, whose beats arrive in four cycles from a chosen start. Load G of thread 0 to the same bytes matches E in its
// cycle 1 and decides in the cycle after the fourth beat. A gets exactly one writeback with the line's bytes, and
// G gets its writeback only from a fill of its own.
task automatic case_model_free_reuse();
  logic [39:0] target;
  load_request fillers [$];
  load_request first;
  load_request again;
  l2_line line;
  longint start;

  target = 40'h00_0020_0030;
  model.write_doubleword(target[39:3], 8'hFF, 64'h3333_3333_3333_3333);
  l2_hold = 1'b1;
  for (int i = 0; i < 35; i++) fillers.push_back(push_load(1 + i % 7, address(0, 'h9000 + i, 0), 3));
  foreach (fillers[i]) wait_resolved(fillers[i]);
  wait_entries(MISS_ENTRIES - 1);
  step(40);

  first = push_load(0, target, 3);
  expect_status(first, MISS, "load A takes the last free entry");
  step(12);
  line = l2_find(line_of(target));
  if (line == null) begin
    case_fail("line X was never requested");
    return;
  end
  start = cycle + 4;
  line.release_at = start;
  l2_hold = 1'b0;
  again = push_load(0, target, 3, start + 1);

  // By the interface the entry is gone in G's cycle 3, so G, below its reservation, allocates it again.
  expect_status(again, ENTRY_LINGER == 0 ? MISS : REPLAY, "load G decides in the cycle after the fourth beat");
  wait_written_back(first);
  if (first.record.written_back && first.record.wb_data != 64'h3333_3333_3333_3333)
    case_fail($sformatf("load A written back with %016h", first.record.wb_data));
  if (again.resolved() && again.record.status == MISS) begin
    wait_written_back(again);
    if (again.record.entry == first.record.entry) case_fail("load G merged into the freed entry");
    if (again.record.written_back && again.record.wb_data != 64'h3333_3333_3333_3333)
      case_fail($sformatf("load G written back with %016h", again.record.wb_data));
  end
  quiesce();
endtask
