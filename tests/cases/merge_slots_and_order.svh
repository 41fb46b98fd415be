// ONE ENTRY PER LINE, FULL SLOT LISTS, WRITEBACK ORDER AND WAKEUPS
task automatic case_merge_slots_and_order();
  load_request group [$];
  load_request extra [2];
  l2_line line;
  longint at;

  // loads one and two cycles apart to one missing line share the entry, and the fifth replays
  l2_hold = 1'b1;
  at = cycle + 2;
  group.push_back(push_load(0, address(REGION_CASE, 5100, 0), 3, at));
  group.push_back(push_load(1, address(REGION_CASE, 5100, 1), 3, at + 1));
  group.push_back(push_load(2, address(REGION_CASE, 5100, 7, 4), 2, at + 2));
  group.push_back(push_load(3, address(REGION_CASE, 5100, 3, 6), 1, at + 3));
  extra[0] = push_load(4, address(REGION_CASE, 5100, 2), 3, at + 4);
  extra[1] = push_load(0, address(REGION_CASE, 5100, 6), 0, at + 5);
  foreach (group[i]) expect_status(group[i], MISS, "one of four loads to a line");
  expect_status(extra[0], REPLAY, "fifth load to a line");
  expect_status(extra[1], REPLAY, "sixth load to a line");
  foreach (group[i])
    if (group[i].resolved() && group[0].resolved() && group[i].record.entry != group[0].record.entry)
      case_fail("loads to one line hold two entries");

  // writebacks follow the beats, reversed here, and wake each thread once
  step(12);
  line = l2_find(line_of(group[0].addr));
  if (line != null) begin
    for (int b = 0; b < 4; b++) line.order[b] = 3 - b;
    line.held = 1'b0;
  end
  foreach (group[i]) wait_written_back(group[i]);
  if (group[2].record.wb_cycle >= group[0].record.wb_cycle) case_fail("the beat 3 writeback did not lead");

  // two loads of one thread in different beats wake it after the second
  at = cycle + 2;
  group.delete();
  group.push_back(push_load(0, address(REGION_CASE, 5101, 0), 3, at));
  group.push_back(push_load(1, address(REGION_CASE, 5101, 1), 2, at + 1));
  group.push_back(push_load(0, address(REGION_CASE, 5101, 7), 3, at + 2));
  group.push_back(push_load(2, address(REGION_CASE, 5101, 2, 2), 1, at + 3));
  foreach (group[i]) expect_status(group[i], MISS, "loads of three threads to one line");
  step(12);
  l2_order = 2;
  l2_release_all();
  foreach (group[i]) wait_written_back(group[i]);
  l2_order = 0;

  // lines back to back on the fill port
  l2_hold = 1'b0;
  l2_delay_min = 1;
  l2_delay_max = 1;
  group.delete();
  for (int i = 0; i < 12; i++) group.push_back(push_load(i % THREADS, address(REGION_CASE, 5200 + i, i % 8), 3));
  foreach (group[i]) wait_written_back(group[i]);
  l2_delay_min = 2;
  l2_delay_max = 6;
  quiesce();
endtask
