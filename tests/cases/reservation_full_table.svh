// RESERVATION AND REPLAY UNDER A FULL TABLE
task automatic count_granted(load_request requests [$], output int granted);
  granted = 0;
  foreach (requests[i]) begin
    wait_resolved(requests[i]);
    if (requests[i].resolved() && requests[i].record.status == MISS) granted++;
  end
endtask

task automatic case_reservation_full_table();
  load_request requests [$];
  load_request single;
  l2_line line;
  int granted;
  logic [31:0] value;

  // with R = 1 thread 0 alone may hold 32 - 7 entries
  l2_hold = 1'b1;
  for (int i = 0; i < 30; i++) requests.push_back(push_load(0, address(REGION_CASE, 1300 + i, 0), 3));
  count_granted(requests, granted);
  if (granted != 25) case_fail($sformatf("thread 0 allocated %0d entries with R = 1, expected 25", granted));

  // thread 5 gets its reserved entry and no more
  expect_status(push_load(5, address(REGION_CASE, 1340, 0), 3), MISS, "reserved entry of thread 5");
  expect_status(push_load(5, address(REGION_CASE, 1341, 0), 3), REPLAY, "second entry of thread 5");
  for (int t = 1; t < THREADS; t++)
    if (t != 5) expect_status(push_load(t, address(REGION_CASE, 1350 + t, 0), 3), MISS, "reserved entry");
  wait_entries(MISS_ENTRIES);

  // a full table refuses every thread, and a freed entry goes to the next miss
  expect_status(push_load(3, address(REGION_CASE, 1360, 0), 3), REPLAY, "full table");
  expect_status(push_load(0, address(REGION_CASE, 1361, 0), 3), REPLAY, "full table");
  step(20);
  line = l2_find(line_of(requests[0].addr));
  if (line != null) line.held = 1'b0;
  wait_entries(MISS_ENTRIES - 1);
  single = push_load(0, address(REGION_CASE, 1362, 0), 3);
  expect_status(single, MISS, "entry freed under a full table");
  quiesce();

  // with R = 2 thread 0 alone may hold 32 - 14 entries
  write_register(2, 2);
  l2_hold = 1'b1;
  requests.delete();
  for (int i = 0; i < 20; i++) requests.push_back(push_load(0, address(REGION_CASE, 1400 + i, 0), 3));
  count_granted(requests, granted);
  if (granted != 18) case_fail($sformatf("thread 0 allocated %0d entries with R = 2, expected 18", granted));
  quiesce();

  // a write of 0 is ignored
  write_register(2, 0);
  read_register(2, value);
  if (value != 32'd2) case_fail($sformatf("register 2 reads %08h after a write of 0", value));
  write_register(2, 1);
endtask
