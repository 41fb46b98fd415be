// MERGES AROUND THE FIRST AND LAST FILL BEAT
task automatic case_merge_against_fill();
  load_request owner;
  load_request merges [3];
  load_request closed;
  load_request again;
  l2_line line;
  longint first;

  // Loads whose cycle 3 falls one cycle before the first beat and in its cycle merge. One cycle later the beat has
  // been captured and the entry is closed. Their bytes lie in the beat that arrives first.
  l2_hold = 1'b1;
  owner = push_load(0, address(REGION_CASE, 5000, 0), 3);
  expect_status(owner, MISS, "allocating load");
  step(12);
  line = l2_find(line_of(owner.addr));
  if (line == null) begin
    case_fail("the line was never requested");
    return;
  end
  first = cycle + 12;
  line.order[0] = 2;
  line.order[1] = 0;
  line.order[2] = 1;
  line.order[3] = 3;
  line.release_at = first;
  merges[0] = push_load(1, address(REGION_CASE, 5000, 4), 3, first - 4);
  merges[1] = push_load(2, address(REGION_CASE, 5000, 5, 4), 2, first - 3);
  merges[2] = push_load(3, address(REGION_CASE, 5000, 4, 2), 1, first - 2);
  expect_status(merges[0], MISS, "cycle 3 one cycle before the first beat");
  expect_status(merges[1], MISS, "cycle 3 in the first beat's cycle");
  expect_status(merges[2], REPLAY, "cycle 3 after the first beat's capture");
  wait_written_back(merges[0]);
  wait_written_back(merges[1]);
  quiesce();

  // The last beat frees the entry one cycle after it is on the port. A load in that cycle allocates anew.
  l2_hold = 1'b1;
  owner = push_load(0, address(REGION_CASE, 5001, 0), 3);
  expect_status(owner, MISS, "allocating load");
  step(12);
  line = l2_find(line_of(owner.addr));
  if (line == null) begin
    case_fail("the second line was never requested");
    return;
  end
  first = cycle + 12;
  line.release_at = first;
  closed = push_load(1, address(REGION_CASE, 5001, 1), 3, first);
  again = push_load(2, address(REGION_CASE, 5001, 2), 3, first + 1);
  expect_status(closed, REPLAY, "cycle 3 in the last beat's cycle");
  expect_status(again, MISS, "cycle 3 in the cycle the entry frees");
  if (again.resolved() && again.record.entry == owner.record.entry) case_fail("the load merged into the freed entry");
  quiesce();
endtask
