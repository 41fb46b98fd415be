// SUSTAINED WORKLOAD
int workload_next_line = 0;
logic [33:0] workload_open_lines [4];
int workload_open_count = 0;
logic [36:0] workload_recent [THREADS][4];
int workload_recent_count [THREADS];

function automatic int aligned_offset(int size);
  return rng.below(8) & ~((1 << size) - 1);
endfunction

function automatic void workload_load();
  int pick;
  int thread;
  int size;
  int offset;
  pick = rng.below(100);
  thread = rng.below(THREADS);
  size = rng.below(4);
  offset = aligned_offset(size);

  // a new line, so the fill port never runs dry
  if (pick < 30 || (pick < 45 && workload_open_count == 0)) begin
    workload_next_line++;
    workload_open_lines[workload_next_line % 4] = line_of(address(REGION_MISS, workload_next_line, 0));
    if (workload_open_count < 4) workload_open_count++;
    void'(push_load(thread, address(REGION_MISS, workload_next_line, rng.below(8), offset), size));
    return;
  end

  // a load to a line that is probably still outstanding
  if (pick < 45) begin
    logic [33:0] line;
    line = workload_open_lines[rng.below(workload_open_count)];
    void'(push_load(thread, {line, 3'(rng.below(8)), 3'(offset)}, size));
    return;
  end

  // a forwarding load, with a full or partial overlap of a recent store of the thread
  if (pick < 75 && workload_recent_count[thread] > 0) begin
    logic [36:0] doubleword;
    doubleword = workload_recent[thread][rng.below(workload_recent_count[thread])];
    void'(push_load(thread, {doubleword, 3'(offset)}, size));
    return;
  end

  void'(push_load(thread, address(REGION_HIT, rng.below(64), rng.below(8), offset), size));
endfunction

function automatic void workload_store(logic [7:0] ready);
  int first;
  int thread;
  logic [39:0] addr;
  logic [7:0] enables;
  if (ready == 0) return;
  first = rng.below(THREADS);
  thread = first;
  while (!ready[thread]) thread = (thread + 1) % THREADS;
  addr = address(REGION_STORE, thread * 16 + rng.below(16), rng.below(8));
  enables = rng.percent(70) ? 8'hFF : 8'(rng.range(1, 255));
  void'(push_store(thread, addr, enables, rng.word()));
  workload_recent[thread][workload_recent_count[thread] % 4] = addr[39:3];
  if (workload_recent_count[thread] < 4) workload_recent_count[thread]++;
  else workload_recent[thread][rng.below(4)] = addr[39:3];
endfunction

task automatic case_workload();
  int length;
  for (int t = 0; t < THREADS; t++) workload_recent_count[t] = 0;
  drain_chance = 100;
  miss_chance = 100;
  l2_delay_min = 4;
  l2_delay_max = 20;
  l2_order = 2;
  reissue_replays = 1'b1;
  reissue_delay_max = 24;
  load_generator = GEN_WORKLOAD;
  store_generator = GEN_WORKLOAD;

  // warm-up, then the measured window
  step(1000);
  window_start = cycle;
  window_stop = cycle + 4000;
  wait_cycle(window_stop);
  step(500);
  length = int'(window_stop - window_start);

  $display("FIGURE lookups_per_kcycle %0d", window_loads * 1000 / length);
  $display("FIGURE commits_per_kcycle %0d", window_stores * 1000 / length);
  $display("FIGURE fill_beats_per_kcycle %0d", window_beats * 1000 / length);
  $display("workload: %0d drains, %0d allocations, %0d merges, %0d replays, %0d stores buffered at the end of the window",
           window_drains, model.allocations, model.merges, replays_seen, model.stores_held());
  quiesce();
  $display("FIGURE forward_latency_cycles %0d", model.longest_latency);
endtask
