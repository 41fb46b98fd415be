// R5: R RAISED FROM 1 TO 3 UNDER A FULL TABLE
task automatic case_r5_reservation_raise();
  load_request hog [$];
  load_request late [$];
  int granted [THREADS];
  int line;
  int held;

  // with R = 1, thread 0 takes 25 entries and threads 1 to 7 one each
  l2_hold = 1'b1;
  line = 1000;
  for (int i = 0; i < 27; i++) begin
    hog.push_back(push_load(0, address(REGION_CASE, line, 0), 3));
    line++;
  end
  for (int t = 1; t < THREADS; t++) begin
    void'(push_load(t, address(REGION_CASE, line, 0), 3));
    line++;
  end
  wait_queues();
  wait_entries(MISS_ENTRIES);
  held = 0;
  foreach (hog[i])
    if (hog[i].resolved() && hog[i].record.status == MISS) held++;
  if (held != 25) case_fail($sformatf("R5 thread 0 holds %0d entries with R = 1, expected 25", held));
  step(30);
  write_register(2, 3);

  // Thread 0 takes back every entry that frees, so free entries never cover the new reservations and R stays 1.
  for (int i = 0; i < 5; i++) begin
    l2_line waiting;
    waiting = l2_find(line_of(hog[i].addr));
    if (waiting != null) waiting.held = 1'b0;
    step(10);
    void'(push_load(0, address(REGION_CASE, line, 0), 3));
    line++;
    step(8);
  end

  // 16 of thread 0's entries go with no new miss, so free reaches the 14 unused reservations and R = 3 applies
  for (int i = 5; i < 21; i++) begin
    l2_line waiting;
    waiting = l2_find(line_of(hog[i].addr));
    if (waiting != null) waiting.held = 1'b0;
  end
  step(120);
  if (model.r_pending) case_fail("R5 the raise to R = 3 never took effect");

  // every thread allocates its reserved entries again
  for (int round = 0; round < 3; round++)
    for (int t = 0; t < THREADS; t++) begin
      late.push_back(push_load(t, address(REGION_CASE, line, 0), 3));
      line++;
    end
  foreach (late[i]) wait_resolved(late[i]);
  for (int t = 0; t < THREADS; t++) granted[t] = 0;
  foreach (late[i])
    if (late[i].resolved() && late[i].record.status == MISS) granted[late[i].thread]++;
  for (int t = 1; t < THREADS; t++)
    if (granted[t] < 2) case_fail($sformatf("R5 thread %0d allocated %0d entries after the raise, expected 2", t, granted[t]));
  quiesce();
  write_register(2, 1);
endtask
