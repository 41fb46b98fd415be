// Miss entries shared by all threads, their allocation under the per-thread reservation and the miss request port.
module lmq_miss_table (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [1:0]       reservation_count,     // as written, applied here under the raise rule

  // miss request port
  output logic             miss_valid,
  output logic [4:0]       miss_id,
  output logic [39:6]      miss_addr,
  input  logic             miss_ready,

  // load match, cycle 1
  input  logic [39:6]      match_line,
  output logic [31:0]      entry_match,
  output logic [31:0]      entry_freeing,         // freed by its fourth fill beat, gone from this cycle on
  output logic [31:0]      entry_allocated,       // allocated at the end of the previous cycle

  // load on the miss path, cycle 3
  input  logic             request_valid,
  input  logic [2:0]       request_thread,
  input  logic [39:0]      request_address,
  input  logic [1:0]       request_size,
  input  logic [11:0]      request_tag,
  input  logic [31:0]      request_target,        // entry of the load's line, at most one bit
  output logic             request_accept,

  // merged-load list
  output logic             slot_write,
  output logic [4:0]       slot_entry,
  output logic [1:0]       slot_index,
  output logic [22:0]      slot_data,
  output logic             slot_allocate,
  input  logic [31:0][3:0] slot_valid,

  // fill beat, cycle 1
  input  logic             fill_first,
  input  logic             fill_last,
  input  logic             fill_next_last,        // the beat of the next cycle frees the same entry
  input  logic [4:0]       fill_entry,

  // allocation and the line of a committing store, for the drain hold
  output logic             allocate_valid,
  output logic [4:0]       allocate_entry,
  input  logic [39:6]      store_line,
  output logic             store_line_hit,
  output logic [4:0]       store_line_entry,
  input  logic             drain_conflict,        // the load's line is that of its own thread's drain or a held one

  // head of the request queue
  output logic [4:0]       head_entry,
  input  logic             head_wait              // a drain of its line read before its allocation is in flight
);

  localparam int ENTRIES = 32;
  localparam int THREADS = 8;

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (onehot[entry])
        index = index | 5'(entry);
    end
    return index;
  endfunction

  function automatic logic [4:0] unused_reservations(input logic [7:0][5:0] counts, input logic [1:0] reservation);
    logic [4:0] sum;
    sum = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (counts[thread] < 6'(reservation))
        sum = sum + 5'(reservation) - 5'(counts[thread]);
    end
    return sum;
  endfunction

  // ENTRY STATE
  logic [31:0]       entry_valid;
  logic [31:0]       entry_open;                 // takes merges until its first fill beat
  logic [39:6]       entry_line [ENTRIES];
  logic [2:0]        entry_owner [ENTRIES];
  logic [7:0][5:0]   used;
  logic [5:0]        free_count;
  logic [1:0]        reservation_applied;
  logic [7:0]        permission;                 // may allocate in this cycle

  logic [31:0]       fill_onehot;
  logic [31:0]       closing;
  logic [31:0]       allocate_onehot;

  assign fill_onehot = 32'd1 << fill_entry;
  assign closing = fill_first ? fill_onehot : 32'd0;

  // The fourth beat of a line follows its third in the next cycle, so the entry that it frees is registered from
  // the third beat and reaches the allocation and the load pipeline without a decoder.
  always_ff @(posedge clk) begin
    if (reset)
      entry_freeing <= '0;
    else
      entry_freeing <= fill_next_last ? fill_onehot : 32'd0;
  end

  // LOAD MATCH
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign entry_match[entry] = entry_valid[entry] && entry_line[entry] == match_line;
  end

  // STORE CHECK
  // A committing store is held from draining while an entry exists for its line. One freed in this cycle is gone.
  logic [31:0] store_vector;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_store
    assign store_vector[entry] = entry_valid[entry] && !entry_freeing[entry] && entry_line[entry] == store_line;
  end

  assign store_line_hit = store_vector != 32'd0;
  assign store_line_entry = encode(store_vector);

  // DECISION
  // The first fill beat closes its entry at the end of its cycle 1, and a load deciding in that same cycle finds the
  // entry closed already.
  logic       has_target;
  logic       target_open;
  logic [3:0] target_slots;
  logic [1:0] free_slot;
  logic       merge;
  logic       allocate;

  always_comb begin
    target_slots = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (request_target[entry])
        target_slots = target_slots | slot_valid[entry];
    end
  end

  always_comb begin
    free_slot = 2'd3;
    for (int slot = 3; slot >= 0; slot--) begin
      if (!target_slots[slot])
        free_slot = 2'(slot);
    end
  end

  assign has_target = request_target != 32'd0;
  assign target_open = (request_target & entry_open & ~closing) != 32'd0;
  assign merge = request_valid && has_target && target_open && target_slots != 4'b1111;
  assign allocate = request_valid && !has_target && !drain_conflict && permission[request_thread];
  assign request_accept = merge || allocate;

  // FREE ENTRY
  logic [31:0] free_onehot;
  logic [4:0]  free_id;

  // An entry stops existing in the cycle after its fourth beat is on the fill port, so it can be taken again in
  // that same cycle.
  always_comb begin
    free_onehot = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry] || entry_freeing[entry])
        free_onehot = 32'd1 << entry;
    end
  end

  assign free_id = encode(free_onehot);
  assign allocate_onehot = allocate ? free_onehot : 32'd0;
  assign allocate_valid = allocate;
  assign allocate_entry = free_id;

  // SLOT WRITE
  assign slot_write = merge || allocate;
  assign slot_allocate = !has_target;
  assign slot_entry = has_target ? encode(request_target) : free_id;
  assign slot_index = has_target ? free_slot : 2'd0;
  assign slot_data = {request_thread, request_tag, request_address[5:0], request_size};

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_open <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_freeing) | allocate_onehot;
      entry_open <= (entry_open & ~closing & ~entry_freeing) | allocate_onehot;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clock;
    logic [39:6] line;
    logic [2:0]  owner;

    lmq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate_onehot[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      line <= request_address[39:6];
      owner <= request_thread;
    end

    assign entry_line[entry] = line;
    assign entry_owner[entry] = owner;
  end

  // Kept one-hot, because an encoded ID here would be taken for a state machine by synthesis.
  always_ff @(posedge clk) begin
    if (reset)
      entry_allocated <= '0;
    else
      entry_allocated <= allocate_onehot;
  end

  // COUNTS AND PERMISSION
  // The registers hold the counts in force, and U, the reservations still unused by all threads, is kept for each
  // R and stepped at every allocation and free rather than summed anew. The next state is formed both with and
  // without this cycle's allocation, so that the late decision only selects between two register values. It takes
  // out the free of the next cycle already, whose entry is the one of this beat, because the beats of a line come
  // in consecutive cycles.
  typedef struct packed {
    logic [7:0][5:0] used;
    logic [5:0]      free;
    logic [3:1][4:0] unused;
    logic [1:0]      reservation;
    logic [7:0]      permission;
  } count_state;

  logic [2:0]      beat_owner;
  logic [3:1][4:0] unused;                  // U at each R
  logic [7:0][5:0] after_used;              // with this cycle's allocation
  logic [5:0]      after_free;
  logic [3:1][4:0] after_unused;
  count_state      state_kept;
  count_state      state_allocated;

  // The owner of the line being filled is taken at its first beat, which keeps the entry multiplexer off the path
  // to the permission registers. The third beat uses it.
  logic owner_clock;

  lmq_clock_gate u_owner_gate (
    .clk         (clk),
    .enable      (fill_first),
    .test_enable (scan_en),
    .gated_clk   (owner_clock)
  );

  always_ff @(posedge owner_clock) begin
    beat_owner <= entry_owner[fill_entry];
  end

  // Allocation of this cycle
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++)
      after_used[thread] = used[thread] + 6'(request_thread == 3'(thread));
    for (int level = 1; level <= 3; level++)
      after_unused[level] = unused[level] - 5'(used[request_thread] < 6'(level));
  end

  assign after_free = free_count - 6'd1;

  // Next cycle: its free, the applied R with a pending raise, and each thread's permission under it
  function automatic count_state advance(input logic [7:0][5:0] counts, input logic [5:0] free,
                                         input logic [3:1][4:0] unused_at);
    count_state      next;
    logic [3:0][4:0] unused_by_level;
    for (int thread = 0; thread < THREADS; thread++)
      next.used[thread] = counts[thread] - 6'(fill_next_last && beat_owner == 3'(thread));
    next.free = free + 6'(fill_next_last);
    unused_by_level[0] = '0;
    for (int level = 1; level <= 3; level++) begin
      next.unused[level] = unused_at[level] + 5'(fill_next_last && counts[beat_owner] <= 6'(level));
      unused_by_level[level] = next.unused[level];
    end
    if (reservation_count <= reservation_applied || next.free >= 6'(unused_by_level[reservation_count]))
      next.reservation = reservation_count;
    else
      next.reservation = reservation_applied;
    for (int thread = 0; thread < THREADS; thread++)
      next.permission[thread] = (next.free != '0 && next.used[thread] < 6'(next.reservation)) ||
                                next.free > 6'(unused_by_level[next.reservation]);
    return next;
  endfunction

  assign state_kept = advance(used, free_count, unused);
  assign state_allocated = advance(after_used, after_free, after_unused);

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      free_count <= 6'(ENTRIES);
      unused <= {5'd24, 5'd16, 5'd8};
      reservation_applied <= 2'd1;
      permission <= 8'hff;
    end else if (allocate) begin
      {used, free_count, unused, reservation_applied, permission} <= state_allocated;
    end else begin
      {used, free_count, unused, reservation_applied, permission} <= state_kept;
    end
  end

  // REQUEST QUEUE
  // Entry IDs wait here in allocation order until the miss port takes them.
  logic [4:0] queue_id [ENTRIES];
  logic [4:0] queue_read;
  logic [4:0] queue_write;
  logic [5:0] queue_count;
  logic [5:0] queue_count_next;
  logic       load_request;
  logic       take;
  logic [4:0] head_id;

  // The head waits while a drain of its line is in flight, and the requests behind it wait with it.
  assign take = miss_valid && miss_ready;
  assign load_request = queue_count != '0 && !head_wait && (!miss_valid || miss_ready);
  assign head_id = queue_id[queue_read];
  assign head_entry = head_id;

  for (genvar position = 0; position < ENTRIES; position++) begin : g_queue
    logic       slot_clock;
    logic       slot_write_here;
    logic [4:0] id;

    assign slot_write_here = allocate && queue_write == position;

    lmq_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      id <= free_id;
    end

    assign queue_id[position] = id;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (allocate)
        queue_write <= queue_write + 5'd1;
      if (load_request)
        queue_read <= queue_read + 5'd1;
      queue_count <= queue_count_next;
    end
  end

  // miss_ready and the allocation only select among counts formed from registers.
  always_comb begin
    if (load_request)
      queue_count_next = allocate ? queue_count : queue_count - 6'd1;
    else
      queue_count_next = allocate ? queue_count + 6'd1 : queue_count;
  end

  // MISS PORT
  // miss_ready only enables the register. When it fires on a take with the queue empty or its head waiting, it
  // loads zero.
  logic miss_clock;

  always_ff @(posedge clk) begin
    if (reset)
      miss_valid <= 1'b0;
    else
      miss_valid <= load_request || (miss_valid && !miss_ready);
  end

  lmq_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (reset || load_request || take),
    .test_enable (scan_en),
    .gated_clk   (miss_clock)
  );

  always_ff @(posedge miss_clock) begin
    if (queue_count != '0 && !head_wait && !reset) begin
      miss_id <= head_id;
      miss_addr <= entry_line[head_id];
    end else begin
      miss_id <= '0;
      miss_addr <= '0;
    end
  end

  // CHECKS
  // Quiet until reset has acted, because an all-ones start breaks them.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(request_valid && (request_target & (request_target - 32'd1)) != 32'd0));
      assert (!(request_valid && has_target && (request_target & entry_valid) == 32'd0));
      assert (!(allocate && free_onehot == 32'd0));
      assert (!(fill_first && !entry_valid[fill_entry]));
      assert (!(fill_last && !entry_valid[fill_entry]));
      assert (!(fill_last && entry_freeing != fill_onehot));
      assert (!(fill_next_last && !entry_valid[fill_entry]));
      assert (!(allocate && queue_count == 6'(ENTRIES)));
      assert (unused[1] == unused_reservations(used, 2'd1));
      assert (unused[2] == unused_reservations(used, 2'd2));
      assert (unused[3] == unused_reservations(used, 2'd3));
    end
  end

endmodule
