// Store addresses and byte enables of every thread, matched against each load in its cycle 1.
module lmq_store_cam #(
  parameter  int STORE_ENTRIES = 12,
  localparam int INDEX_WIDTH = $clog2(STORE_ENTRIES),
  localparam int COUNT_WIDTH = $clog2(STORE_ENTRIES + 1)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // store admission
  input  logic                        config_ready,
  input  logic [7:0]                  thread_enable,
  input  logic                        st_valid,
  input  logic [2:0]                  st_thread,
  output logic [7:0]                  st_ready,
  output logic                        store_accept,

  // commit write, cycle 1 of a store
  input  logic                        write_valid,
  input  logic [2:0]                  write_thread,
  input  logic [39:3]                 write_address,
  input  logic [7:0]                  write_byte_enable,
  output logic [INDEX_WIDTH-1:0]      write_index,

  // drain acceptance, one-hot: in this cycle and in the previous one
  input  logic [7:0]                  release_thread,
  input  logic [7:0]                  released_thread,

  // load match, cycle 1 of a load
  input  logic                        lookup_valid,
  input  logic [2:0]                  lookup_thread,
  input  logic [39:3]                 lookup_address,
  input  logic [7:0]                  lookup_mask,
  output logic                        forward_hit,
  output logic [INDEX_WIDTH-1:0]      forward_index,
  output logic [7:0]                  youngest_byte_enable,
  output logic [7:0]                  union_byte_enable,

  // drain address read
  input  logic [2:0]                  drain_thread,
  input  logic [INDEX_WIDTH-1:0]      drain_index,
  output logic [39:3]                 drain_address,
  output logic [7:0]                  drain_byte_enable,

  output logic [7:0][COUNT_WIDTH-1:0] store_count,

  // miss entries, for holding stores back from draining
  input  logic                        stage2_valid,
  input  logic [39:6]                 stage2_line,
  input  logic                        stage3_request,        // the load in cycle 3 is on the miss path
  input  logic [39:6]                 stage3_line,
  input  logic                        write_line_hit,        // a miss entry exists for the committing store's line
  input  logic [4:0]                  write_line_entry,
  input  logic                        allocate_valid,
  input  logic [4:0]                  allocate_entry,
  input  logic                        free_valid,
  input  logic                        free_next,             // the entry of free_entry frees in the next cycle
  input  logic [4:0]                  free_entry,
  output logic [7:0][STORE_ENTRIES-1:0] store_held,
  output logic [7:0][STORE_ENTRIES-1:0] store_line_match,     // the store's line is the line of the load in cycle 3
  output logic [7:0][STORE_ENTRIES-1:0] store_line_match_early // and of the load in cycle 2
);

  localparam int THREADS = 8;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    return index == INDEX_WIDTH'(STORE_ENTRIES - 1) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [STORE_ENTRIES-1:0] highest(input logic [STORE_ENTRIES-1:0] bits);
    logic [STORE_ENTRIES-1:0] result;
    logic                     found;
    result = '0;
    found = 1'b0;
    for (int entry = STORE_ENTRIES - 1; entry >= 0; entry--) begin
      if (bits[entry] && !found) begin
        result[entry] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  // ENTRY STATE
  logic [STORE_ENTRIES-1:0] entry_valid [THREADS];
  logic [39:3]              entry_address [THREADS][STORE_ENTRIES];
  logic [7:0]               entry_byte_enable [THREADS][STORE_ENTRIES];
  logic [STORE_ENTRIES-1:0] head [THREADS];            // one-hot
  logic [STORE_ENTRIES-1:0] head_next [THREADS];
  logic [INDEX_WIDTH-1:0]   tail [THREADS];
  logic [COUNT_WIDTH-1:0]   booked [THREADS];          // accepted, less the drains accepted before this cycle
  logic [COUNT_WIDTH-1:0]   occupied [THREADS];        // accepted and not yet drained
  logic [STORE_ENTRIES-1:0] entry_live [THREADS];

  logic [STORE_ENTRIES-1:0] entry_write [THREADS];
  logic [STORE_ENTRIES-1:0] entry_release [THREADS];
  logic [STORE_ENTRIES-1:0] entry_match [THREADS];

  // LINE MATCH OF THE LOAD PIPELINE
  // Each entry keeps whether its line equals the line of the load now in cycle 2 and of the load in cycle 3, from
  // the cycle 1 compare or, for a store written since, from a compare at its write.
  logic match_clock_2;
  logic match_clock_3;
  logic write_matches_1;
  logic write_matches_2;
  logic write_allocating;

  assign write_matches_1 = write_address[39:6] == lookup_address[39:6];
  assign write_matches_2 = write_address[39:6] == stage2_line;
  assign write_allocating = stage3_request && write_address[39:6] == stage3_line;

  lmq_clock_gate u_match_gate_2 (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (match_clock_2)
  );

  lmq_clock_gate u_match_gate_3 (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (match_clock_3)
  );

  // ADMISSION AND RELEASE
  // A drain accepted in this cycle removes its store from the buffer at the end of the cycle, but the entry
  // valid bit, the head and the count follow one cycle later, and the entry is masked out of the match meanwhile.
  // drain_ready, late from the bottom edge, then reaches only st_ready of each thread.
  assign store_accept = st_valid && st_ready[st_thread];

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    logic accepted;
    logic released;
    logic room_now;
    logic room_after_accept;
    logic room_next;

    assign accepted = store_accept && st_thread == thread;
    assign released = release_thread[thread];
    assign occupied[thread] = booked[thread] - COUNT_WIDTH'(released_thread[thread]);
    assign room_now = occupied[thread] < COUNT_WIDTH'(STORE_ENTRIES);
    assign room_after_accept = occupied[thread] < COUNT_WIDTH'(STORE_ENTRIES - 1);
    assign head_next[thread] = released_thread[thread] ?
                               {head[thread][STORE_ENTRIES-2:0], head[thread][STORE_ENTRIES-1]} : head[thread];

    // The late port signals only select among values formed from registers.
    always_comb begin
      if (released)
        room_next = accepted ? room_now : 1'b1;
      else
        room_next = accepted ? room_after_accept : room_now;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        st_ready[thread] <= 1'b0;
        booked[thread] <= '0;
        head[thread] <= STORE_ENTRIES'(1);
        tail[thread] <= '0;
      end else begin
        st_ready[thread] <= config_ready && thread_enable[thread] && room_next;
        booked[thread] <= accepted ? occupied[thread] + 1'b1 : occupied[thread];
        head[thread] <= head_next[thread];
        if (write_valid && write_thread == thread)
          tail[thread] <= next_index(tail[thread]);
      end
    end

    assign store_count[thread] = occupied[thread];

    // ENTRIES
    for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_entry
      logic        entry_clock;
      logic [39:3] address;
      logic [7:0]  byte_enable;
      logic        line_equal;
      logic        line_match_2;
      logic        line_match_3;
      logic        hold_clock;
      logic        busy;                  // a miss entry exists for the store's line
      logic [4:0]  blocker;               // and this is the entry
      logic        blocker_load;
      logic [4:0]  blocker_next;
      logic        frees_soon;            // the blocker frees in this cycle, known one cycle ahead
      logic        held_now;
      logic        allocating;

      assign entry_write[thread][entry] = write_valid && write_thread == thread && tail[thread] == entry;
      assign entry_release[thread][entry] = released_thread[thread] && head[thread][entry];

      lmq_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write[thread][entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        address <= write_address;
        byte_enable <= write_byte_enable;
      end

      assign entry_address[thread][entry] = address;
      assign entry_byte_enable[thread][entry] = byte_enable;

      // Entry comparator
      assign line_equal = address[39:6] == lookup_address[39:6];
      assign entry_match[thread][entry] = entry_live[thread][entry] && line_equal &&
                                          address[5:3] == lookup_address[5:3] && (byte_enable & lookup_mask) != 8'd0;

      always_ff @(posedge match_clock_2) begin
        line_match_2 <= entry_write[thread][entry] ? write_matches_1 : line_equal;
      end

      always_ff @(posedge match_clock_3) begin
        line_match_3 <= entry_write[thread][entry] ? write_matches_2 : line_match_2;
      end

      // Drain hold
      // A miss entry that frees in this cycle is already gone, and an allocation in the same cycle wins over it. The
      // free is compared a cycle early, when the third beat of the line announces it, to keep the compare off the
      // drain arbiter.
      assign held_now = busy && !(free_valid && frees_soon);
      assign allocating = stage3_request && line_match_3;
      assign store_held[thread][entry] = held_now;
      assign store_line_match[thread][entry] = line_match_3;
      assign store_line_match_early[thread][entry] = line_match_2;

      always_ff @(posedge clk) begin
        if (reset)
          busy <= 1'b0;
        else if (entry_write[thread][entry])
          busy <= write_line_hit || (allocate_valid && write_allocating);
        else
          busy <= held_now || (allocate_valid && allocating);
      end

      // The blocker is written before the allocation is decided, and only counts once busy is set.
      assign blocker_load = entry_write[thread][entry] || (allocating && !held_now);
      assign blocker_next = entry_write[thread][entry] && write_line_hit ? write_line_entry : allocate_entry;

      lmq_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (blocker_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clock)
      );

      always_ff @(posedge hold_clock) begin
        blocker <= blocker_next;
      end

      // A newly allocated entry cannot free in the next cycle, so only an existing blocker is compared.
      always_ff @(posedge clk) begin
        if (blocker_load)
          frees_soon <= free_next && entry_write[thread][entry] && write_line_hit && write_line_entry == free_entry;
        else
          frees_soon <= free_next && blocker == free_entry;
      end
    end

    assign entry_live[thread] = entry_valid[thread] & ~entry_release[thread];

    always_ff @(posedge clk) begin
      if (reset)
        entry_valid[thread] <= '0;
      else
        entry_valid[thread] <= entry_live[thread] | entry_write[thread];
    end
  end

  assign write_index = tail[write_thread];

  // LOAD MATCH
  // Every entry of every thread has its own comparator, and the load's thread is picked from the results, so the
  // thread select stays off the address compare. Entries below the tail are younger than the wrapped ones above it.
  logic [STORE_ENTRIES-1:0] match_any;
  logic [STORE_ENTRIES-1:0] match_below_tail;
  logic [STORE_ENTRIES-1:0] youngest;
  logic [7:0]               thread_byte_enable [STORE_ENTRIES];

  always_comb begin
    match_any = '0;
    match_below_tail = '0;
    union_byte_enable = '0;
    for (int entry = 0; entry < STORE_ENTRIES; entry++)
      thread_byte_enable[entry] = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (lookup_thread == 3'(thread)) begin
        for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
          thread_byte_enable[entry] = entry_byte_enable[thread][entry];
          match_any[entry] = entry_match[thread][entry];
          match_below_tail[entry] = entry_match[thread][entry] && entry < tail[thread];
          if (entry_match[thread][entry])
            union_byte_enable = union_byte_enable | entry_byte_enable[thread][entry];
        end
      end
    end
  end

  // YOUNGEST OLDER STORE
  always_comb begin
    youngest = match_below_tail != '0 ? highest(match_below_tail) : highest(match_any);
    forward_index = '0;
    youngest_byte_enable = '0;
    for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
      if (youngest[entry]) begin
        forward_index = forward_index | INDEX_WIDTH'(entry);
        youngest_byte_enable = youngest_byte_enable | thread_byte_enable[entry];
      end
    end
  end

  assign forward_hit = lookup_valid && match_any != '0;

  // DRAIN READ
  // A one-hot AND-OR, which maps far smaller than an indexed multiplexer of 96 entries. Mapped as one block, its cells
  // paired entries from all over the CAM, and later from all over a thread's band, whose wires then crowded the
  // middle of the CAM (records Closure run 1 and Closure run 2). So each thread reads its entries in groups of four
  // adjacent ones, each group mapped on its own and chained towards the last entry, and the threads' results, zero
  // but for the drain's thread, are ORed.
  localparam int GROUP_ENTRIES = 4;
  localparam int GROUPS = (STORE_ENTRIES + GROUP_ENTRIES - 1) / GROUP_ENTRIES;

  logic [THREADS-1:0][44:0] thread_drain;

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_read
    logic [STORE_ENTRIES-1:0]       select;
    logic [STORE_ENTRIES-1:0][44:0] entries;
    logic [GROUPS-1:0][44:0]        chain;

    for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_entry
      assign select[entry] = drain_thread == 3'(thread) && drain_index == INDEX_WIDTH'(entry);
      assign entries[entry] = {entry_address[thread][entry], entry_byte_enable[thread][entry]};
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int FIRST = group * GROUP_ENTRIES;
      localparam int SIZE = STORE_ENTRIES - FIRST < GROUP_ENTRIES ? STORE_ENTRIES - FIRST : GROUP_ENTRIES;

      lmq_store_read #(
        .ENTRIES (SIZE),
        .WIDTH   (45),
        .CHAINED (group > 0)
      ) u_read (
        .select  (select[FIRST +: SIZE]),
        .entries (entries[FIRST +: SIZE]),
        .carry   (group > 0 ? chain[group > 0 ? group - 1 : 0] : 45'd0),
        .value   (chain[group])
      );
    end

    assign thread_drain[thread] = chain[GROUPS-1];
  end

  always_comb begin
    logic [44:0] drain;
    drain = '0;
    for (int thread = 0; thread < THREADS; thread++)
      drain = drain | thread_drain[thread];
    {drain_address, drain_byte_enable} = drain;
  end

  // CHECKS
  // Quiet until reset has acted, because an all-ones start breaks them.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(write_valid && entry_valid[write_thread][tail[write_thread]]));
      for (int thread = 0; thread < THREADS; thread++) begin
        assert (!(released_thread[thread] && (entry_valid[thread] & head[thread]) == '0));
        assert (!(release_thread[thread] && (entry_live[thread] & head_next[thread]) == '0));
        assert ((entry_write[thread] & entry_release[thread]) == '0);
      end
      assert (!(store_accept && occupied[st_thread] >= COUNT_WIDTH'(STORE_ENTRIES)));
    end
  end

endmodule
