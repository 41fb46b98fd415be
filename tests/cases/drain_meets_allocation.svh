// A LOAD ALLOCATES THE LINE OF A STORE ON ITS WAY TO THE DRAIN PORT
// A store of thread 0 and a missing load of thread 1 to one line, with the load from three cycles before the store to
// eight cycles after it, so its cycle 3 passes the store's read, its presentation and its drain. The load may replay
// or allocate; the model checks that no drain of the line is presented while its entry exists.
task automatic case_drain_meets_allocation();
  store_request store;
  load_request load;
  int line;
  line = 3200;
  for (int stall = 0; stall < 2; stall++)
    for (int offset = -3; offset <= 8; offset++) begin
      longint at;
      at = cycle + 6;
      drain_chance = stall == 0 ? 100 : 0;
      store = push_store(0, address(REGION_CASE, line, 1), 8'hFF, rng.word(), at);
      load = push_load(1, address(REGION_CASE, line, 2), 3, at + offset);
      wait_resolved(load);
      drain_chance = 100;
      wait_drained(store);
      if (load.resolved() && load.record.status == MISS) wait_written_back(load);
      line++;
    end
  quiesce();
endtask
