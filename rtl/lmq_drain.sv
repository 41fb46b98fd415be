// In-order store drain per thread, with the thread arbiter and the drain port.
module lmq_drain #(
  parameter  int STORE_ENTRIES = 12,
  localparam int INDEX_WIDTH = $clog2(STORE_ENTRIES),
  localparam int COUNT_WIDTH = $clog2(STORE_ENTRIES + 1)
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // drain port
  output logic                          drain_valid,
  output logic [39:3]                   drain_addr,
  output logic [7:0]                    drain_be,
  output logic [63:0]                   drain_data,
  output logic                          drain_poison,
  input  logic                          drain_ready,

  input  logic [4:0]                    drain_watermark,

  // buffer state
  input  logic [7:0][COUNT_WIDTH-1:0]   store_count,
  input  logic [7:0][STORE_ENTRIES-1:0] store_held,          // a miss entry exists for the store's line
  input  logic [7:0][STORE_ENTRIES-1:0] store_line_match,    // the store's line is the line of the load in cycle 3
  input  logic [7:0][STORE_ENTRIES-1:0] store_line_match_early,  // and of the load in cycle 2
  input  logic                          write_valid,
  input  logic [2:0]                    write_thread,
  output logic [7:0]                    release_thread,      // its oldest store leaves the buffer in this cycle
  output logic [7:0]                    released_thread,     // release_thread of the previous cycle

  // load in its cycle 1
  input  logic                          load_valid,
  input  logic [2:0]                    load_thread,
  output logic                          drain_took,

  // store-data read, cycle 0 of a drain
  output logic [7:0]                    read_thread,         // one-hot
  output logic [7:0][INDEX_WIDTH-1:0]   read_index,          // next store of each thread

  // fetched store, cycle 1 of a drain
  output logic [2:0]                    fetch_thread,
  output logic [INDEX_WIDTH-1:0]        fetch_index,
  input  logic [39:3]                   fetch_address,
  input  logic [7:0]                    fetch_byte_enable,
  input  logic [63:0]                   fetch_data,
  input  logic                          fetch_corrected,
  input  logic                          fetch_uncorrectable,

  // load in its cycle 3
  input  logic [2:0]                    deciding_thread,
  output logic                          allocate_conflict,   // its line is that of its own thread's drain or a held one
  input  logic                          allocate_valid,
  input  logic [4:0]                    allocate_entry,

  // head of the miss request queue
  input  logic [4:0]                    request_entry,
  output logic                          request_wait,        // a drain read before its allocation is in flight

  output logic                          count_corrected,
  output logic                          count_uncorrectable
);

  localparam int THREADS = 8;
  localparam int SLOTS = 2;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    return index == INDEX_WIDTH'(STORE_ENTRIES - 1) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [7:0] pick_after(input logic [7:0] requests, input logic [2:0] last);
    logic [7:0] result;
    logic       found;
    logic [2:0] index;
    result = '0;
    found = 1'b0;
    for (int step = 1; step <= 8; step++) begin
      index = last + 3'(step);
      if (requests[index] && !found) begin
        result[index] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] arbitrate(input logic [7:0] eligible, input logic [7:0] starving_threads,
                                           input logic [7:0] above, input logic [2:0] last);
    logic [7:0] candidates;
    if ((eligible & starving_threads) != 8'd0)
      candidates = eligible & starving_threads;
    else if ((eligible & above) != 8'd0)
      candidates = eligible & above;
    else
      candidates = eligible;
    return pick_after(candidates, last);
  endfunction

  // THREAD STATE
  logic [COUNT_WIDTH-1:0] unread [THREADS];           // in the buffer and not yet read for draining
  logic [INDEX_WIDTH-1:0] read_pointer [THREADS];
  logic [7:0]             held;                       // oldest unpresented store held back by a miss entry
  logic [INDEX_WIDTH-1:0] held_index [THREADS];
  logic [7:0]             in_flight;                  // a store read and not yet presented
  logic [3:0]             lost [THREADS];             // cycles waiting and not picked, up to eight
  logic [2:0]             last_grant;
  logic [7:0]             discarding;                 // the thread's stores behind the port are dropped now

  // IN-FLIGHT STORES
  // Behind the port wait, oldest first, the two skid slots in the order that skid_older gives, then the fetch
  // stage. Each keeps whether its line is the line of the load in cycle 3, taken a cycle early from the load in
  // cycle 2.
  logic                              fetch_valid;
  logic                              fetch_match;
  logic [SLOTS-1:0]                  skid_valid;
  logic                              skid_older;        // slot holding the older store when both are in use
  logic [SLOTS-1:0][2:0]             skid_thread;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0] skid_index;
  logic [SLOTS-1:0][39:3]            skid_address;
  logic [SLOTS-1:0][7:0]             skid_byte_enable;
  logic [SLOTS-1:0][63:0]            skid_data;
  logic [SLOTS-1:0]                  skid_poison;
  logic [SLOTS-1:0]                  skid_corrected;
  logic [SLOTS-1:0]                  skid_match;
  logic [2:0]                        port_thread;
  logic [7:0]                        port_onehot;
  logic [INDEX_WIDTH-1:0]            port_index;
  logic                              port_corrected;
  logic                              port_match;
  logic                              port_new;          // loaded at the end of the previous cycle

  // NEXT STORE OF EACH THREAD
  logic [7:0] next_held;
  logic [7:0] next_line_match;
  logic [7:0] next_line_match_early;
  logic [7:0] held_line_match;

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_next
    assign next_held[thread] = store_held[thread][read_pointer[thread]];
    assign next_line_match[thread] = store_line_match[thread][read_pointer[thread]];
    assign next_line_match_early[thread] = store_line_match_early[thread][read_pointer[thread]];
    assign held_line_match[thread] = held[thread] && !(port_new && port_onehot[thread]) &&
                                     store_line_match[thread][held_index[thread]];
  end

  // ORDER BEHIND THE PORT
  // Stores of a discarding thread no longer count. These selects come from registers alone.
  logic [SLOTS-1:0] skid_live;
  logic             fetch_live;
  logic             any_skid;
  logic             oldest_slot;
  logic [SLOTS-1:0] from_skid;                        // the oldest live store, which goes to the port next
  logic             from_fetch;
  logic             any_live;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_live
    assign skid_live[slot] = skid_valid[slot] && !discarding[skid_thread[slot]];
    assign from_skid[slot] = any_skid && oldest_slot == slot;
  end

  assign fetch_live = fetch_valid && !discarding[fetch_thread];
  assign any_skid = skid_live[0] || skid_live[1];
  assign oldest_slot = skid_live[0] && skid_live[1] ? skid_older : skid_live[1];
  assign from_fetch = !any_skid && fetch_live;
  assign any_live = any_skid || fetch_live;

  // ARBITER
  // A pick needs room behind the port for the case that nothing is accepted until it lands, counted from registers
  // alone. With the port and two skid slots, one store per cycle still drains while drain_ready stays high.
  logic [7:0] waiting;
  logic [7:0] starving;
  logic [7:0] above_watermark;
  logic [7:0] load_onehot;
  logic [7:0] eligible;
  logic [7:0] eligible_beside;
  logic [7:0] ready;
  logic [7:0] ready_beside;
  logic [7:0] grant_alone;
  logic [7:0] grant_beside;
  logic [7:0] grant;
  logic       credit;
  logic       issue;
  logic [2:0] grant_index;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      waiting[thread] = unread[thread] != '0 && !next_held[thread];
      starving[thread] = lost[thread][3];
      above_watermark[thread] = 6'(store_count[thread]) >= 6'(drain_watermark);
    end
  end

  assign credit = 3'(drain_valid) + 3'(skid_valid[0]) + 3'(skid_valid[1]) + 3'(fetch_valid) <= 3'd2;

  // A thread whose next store shares its line with the load allocating in this cycle takes no part, so a new pick
  // never meets a miss to its line. The pick is formed both ways and the allocation, the latest input, selects at
  // the end.
  assign eligible = credit ? waiting & ~discarding : 8'd0;
  assign eligible_beside = eligible & ~next_line_match;

  // The thread of the load in its match stage steps aside while another thread can be picked, unless it has lost
  // eight cycles, so that the forward keeps its read. Alone, it is picked and the drain takes the read. Only
  // registers feed this choice, and none of the match result.
  assign load_onehot = load_valid ? 8'd1 << load_thread : 8'd0;
  assign ready = (eligible & ~load_onehot) != 8'd0 ? eligible & (~load_onehot | starving) : eligible;
  assign ready_beside = (eligible_beside & ~load_onehot) != 8'd0 ? eligible_beside & (~load_onehot | starving) :
                                                                  eligible_beside;
  assign grant_alone = arbitrate(ready, starving, above_watermark, last_grant);
  assign grant_beside = arbitrate(ready_beside, starving, above_watermark, last_grant);
  assign grant = allocate_valid ? grant_beside : grant_alone;
  assign issue = grant != 8'd0;

  always_comb begin
    grant_index = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (grant[thread])
        grant_index = grant_index | 3'(thread);
    end
  end

  assign read_thread = grant;
  assign drain_took = load_valid && grant[load_thread];

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_read
    assign read_index[thread] = read_pointer[thread];
  end

  // DISCARD
  // A load may allocate the line of a store that is behind the next one to be presented. Every store of that
  // thread behind the port is then dropped in the next cycle, and the thread reads again from the oldest of them,
  // which by then waits on the new entry if it is the one that met the load. The next store itself goes on to the
  // port, and the miss request waits for it (see Request wait).
  logic [7:0] behind_match;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      behind_match[thread] = (skid_live[0] && !from_skid[0] && skid_thread[0] == 3'(thread) && skid_match[0]) ||
                             (skid_live[1] && !from_skid[1] && skid_thread[1] == 3'(thread) && skid_match[1]) ||
                             (fetch_live && !from_fetch && fetch_thread == 3'(thread) && fetch_match);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      discarding <= '0;
    else
      discarding <= allocate_valid ? behind_match : 8'd0;
  end

  // THREAD UPDATE
  logic [7:0] hold_start;

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    logic                   written;
    logic                   own_skid_0;
    logic                   own_skid_1;
    logic                   own_fetch;
    logic [INDEX_WIDTH-1:0] oldest_index;
    logic [1:0]             behind_count;
    logic [COUNT_WIDTH-1:0] unread_written;

    assign written = write_valid && write_thread == thread;
    assign own_skid_0 = skid_valid[0] && skid_thread[0] == thread;
    assign own_skid_1 = skid_valid[1] && skid_thread[1] == thread;
    assign own_fetch = fetch_valid && fetch_thread == thread;
    assign in_flight[thread] = own_skid_0 || own_skid_1 || own_fetch;

    always_comb begin
      if (own_skid_0 && own_skid_1)
        oldest_index = skid_index[skid_older];
      else if (own_skid_0 || own_skid_1)
        oldest_index = skid_index[own_skid_1];
      else
        oldest_index = fetch_index;
    end

    assign behind_count = 2'(own_skid_0) + 2'(own_skid_1) + 2'(own_fetch);
    assign unread_written = unread[thread] + COUNT_WIDTH'(written);

    assign hold_start[thread] = unread[thread] != '0 && next_held[thread] && !in_flight[thread] &&
                                !discarding[thread];

    always_ff @(posedge clk) begin
      if (reset) begin
        unread[thread] <= '0;
        read_pointer[thread] <= '0;
        held[thread] <= 1'b0;
        lost[thread] <= '0;
      end else begin
        // The grant comes late and only selects.
        if (discarding[thread]) begin
          unread[thread] <= unread_written + COUNT_WIDTH'(behind_count);
          read_pointer[thread] <= oldest_index;
        end else if (grant[thread]) begin
          unread[thread] <= unread_written - 1'b1;
          read_pointer[thread] <= next_index(read_pointer[thread]);
        end else begin
          unread[thread] <= unread_written;
        end

        // Held from the first cycle its oldest unpresented store waits on a miss entry until that store is on the
        // port. From its first cycle there it no longer counts as held.
        if (hold_start[thread])
          held[thread] <= 1'b1;
        else if (port_new && port_onehot[thread])
          held[thread] <= 1'b0;

        // A store that only shares its line with the deciding load still counts as waiting.
        if (!waiting[thread] || grant[thread])
          lost[thread] <= '0;
        else if (!starving[thread])
          lost[thread] <= lost[thread] + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (hold_start[thread])
        held_index[thread] <= read_pointer[thread];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      last_grant <= '0;
    else if (issue)
      last_grant <= grant_index;
  end

  // FETCH STAGE
  logic fetch_clock;

  always_ff @(posedge clk) begin
    if (reset)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= issue;
  end

  lmq_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_thread <= grant_index;
    fetch_index <= read_pointer[grant_index];
  end

  // LINE MATCHES
  // Each store in flight compares its line with the load now in cycle 2, which is in cycle 3 when the compare is
  // used, so the compares follow the stores to where they will be in the next cycle.
  logic [SLOTS-1:0] skid_early;
  logic             fetch_early;
  logic             port_early;
  logic             moved_early;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_early
    assign skid_early[slot] = store_line_match_early[skid_thread[slot]][skid_index[slot]];
  end

  assign fetch_early = store_line_match_early[fetch_thread][fetch_index];
  assign port_early = store_line_match_early[port_thread][port_index];
  assign moved_early = any_skid ? skid_early[oldest_slot] : fetch_early;

  // SKID
  // The fetched store parks in a free slot unless it goes straight to the port. drain_ready only enables the
  // slots, and a slot whose store leaves for the port in this cycle is free for the fetched one.
  logic             take;
  logic             port_free;
  logic             move;
  logic [SLOTS-1:0] staying;
  logic             parking;
  logic [SLOTS-1:0] park;

  assign take = drain_valid && drain_ready;
  assign port_free = !drain_valid || drain_ready;
  assign move = port_free && any_live;
  assign parking = fetch_live && !(port_free && from_fetch);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_skid
    logic skid_clock;

    assign staying[slot] = skid_live[slot] && !(port_free && from_skid[slot]);

    lmq_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (park[slot]),
      .test_enable (scan_en),
      .gated_clk   (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_thread[slot] <= fetch_thread;
      skid_index[slot] <= fetch_index;
      skid_address[slot] <= fetch_address;
      skid_byte_enable[slot] <= fetch_byte_enable;
      skid_data[slot] <= fetch_data;
      skid_poison[slot] <= fetch_uncorrectable;
      skid_corrected[slot] <= fetch_corrected;
    end

    always_ff @(posedge clk) begin
      skid_match[slot] <= park[slot] ? fetch_early : skid_early[slot];
    end
  end

  assign park[0] = parking && !staying[0];
  assign park[1] = parking && staying[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= '0;
      skid_older <= 1'b0;
    end else begin
      skid_valid <= staying | park;
      if (park != '0)
        skid_older <= park[0];
    end
  end

  always_ff @(posedge clk) begin
    port_match <= move ? moved_early : port_early;
  end

  // ALLOCATION CONFLICT
  // A load may not allocate the line of a drain of its own thread on the port or presented after it, whether or
  // not the port is taken in this cycle, because that store may be younger than the load. Nor may it allocate the
  // line of a held-back store of any thread, which would otherwise wait for as long as loads keep missing on its
  // line. A drain of another thread does not stop the allocation.
  logic [2:0] next_thread;
  logic       next_match;
  logic       own_port;
  logic       own_next;

  assign next_thread = any_skid ? skid_thread[oldest_slot] : fetch_thread;
  assign next_match = any_skid ? skid_match[oldest_slot] : fetch_live && fetch_match;
  assign own_port = drain_valid && port_match && port_thread == deciding_thread;
  assign own_next = next_match && next_thread == deciding_thread;
  assign allocate_conflict = own_port || own_next || held_line_match != 8'd0;

  always_ff @(posedge clk) begin
    fetch_match <= (grant & next_line_match_early) != 8'd0;
  end

  // REQUEST WAIT
  // A store in flight on the line of an allocating load is marked with the new entry, and the mark follows it to
  // the port. The entry's miss request waits while a live marked store is in flight, so L2 takes the drain first.
  // A store in the fetch stage was picked in the previous cycle and carries no mark yet. A drain taken in this
  // cycle still counts, which keeps drain_ready off the miss port.
  logic                  port_fence;
  logic [4:0]            port_fence_entry;
  logic [SLOTS-1:0]      skid_fence;
  logic [SLOTS-1:0][4:0] skid_fence_entry;
  logic                  port_fence_set;
  logic [SLOTS-1:0]      skid_fence_set;
  logic                  fetch_fence_set;
  logic                  moved_fence;
  logic [4:0]            moved_fence_entry;
  logic                  port_wait;
  logic [SLOTS-1:0]      skid_wait;

  assign port_fence_set = allocate_valid && drain_valid && port_match;
  assign fetch_fence_set = allocate_valid && fetch_live && fetch_match;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_fence
    assign skid_fence_set[slot] = allocate_valid && skid_live[slot] && skid_match[slot];
    assign skid_wait[slot] = skid_live[slot] && skid_fence[slot] && skid_fence_entry[slot] == request_entry;

    always_ff @(posedge clk) begin
      skid_fence[slot] <= park[slot] ? fetch_fence_set : skid_fence[slot] || skid_fence_set[slot];
      if (park[slot] ? fetch_fence_set : skid_fence_set[slot])
        skid_fence_entry[slot] <= allocate_entry;
    end
  end

  assign moved_fence = any_skid ? skid_fence[oldest_slot] || skid_fence_set[oldest_slot] : fetch_fence_set;
  assign moved_fence_entry = any_skid && !skid_fence_set[oldest_slot] ? skid_fence_entry[oldest_slot] : allocate_entry;

  always_ff @(posedge clk) begin
    port_fence <= move ? moved_fence : port_fence || port_fence_set;
    if (move)
      port_fence_entry <= moved_fence_entry;
    else if (port_fence_set)
      port_fence_entry <= allocate_entry;
  end

  assign port_wait = drain_valid && port_fence && port_fence_entry == request_entry;
  assign request_wait = port_wait || skid_wait != '0;

  // DRAIN PORT
  // The payload follows from registers. drain_ready only enables the port register, which then loads zero when
  // nothing moves.
  logic output_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
      port_new <= 1'b0;
      released_thread <= '0;
    end else begin
      drain_valid <= move || (drain_valid && !drain_ready);
      port_new <= move;
      released_thread <= release_thread;
    end
  end

  lmq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reset || move || take),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (any_live && !reset) begin
      port_thread <= any_skid ? skid_thread[oldest_slot] : fetch_thread;
      port_onehot <= 8'd1 << (any_skid ? skid_thread[oldest_slot] : fetch_thread);
      port_index <= any_skid ? skid_index[oldest_slot] : fetch_index;
      drain_addr <= any_skid ? skid_address[oldest_slot] : fetch_address;
      drain_be <= any_skid ? skid_byte_enable[oldest_slot] : fetch_byte_enable;
      drain_data <= any_skid ? skid_data[oldest_slot] : fetch_data;
      drain_poison <= any_skid ? skid_poison[oldest_slot] : fetch_uncorrectable;
      port_corrected <= any_skid ? skid_corrected[oldest_slot] : fetch_corrected;
    end else begin
      port_thread <= '0;
      port_onehot <= '0;
      port_index <= '0;
      drain_addr <= '0;
      drain_be <= '0;
      drain_data <= '0;
      drain_poison <= 1'b0;
      port_corrected <= 1'b0;
    end
  end

  // The thread of the port store is kept one-hot, so drain_ready meets the release in a single AND.
  assign release_thread = drain_ready ? port_onehot : 8'd0;

  // ECC COUNT
  // Each store counts once, in the cycle after it reaches the port, so a read of a dropped store does not count.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_corrected <= 1'b0;
      count_uncorrectable <= 1'b0;
    end else begin
      count_corrected <= port_new && port_corrected && !drain_poison;
      count_uncorrectable <= port_new && drain_poison;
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
      assert (!(parking && staying[0] && staying[1]));
      assert (!(issue && unread[grant_index] == '0));
      assert (!(allocate_valid && (grant & next_line_match) != 8'd0));
      assert (!(port_fence_set && port_fence));
      assert (!(skid_fence_set[0] && skid_fence[0]));
      assert (!(skid_fence_set[1] && skid_fence[1]));
    end
  end

endmodule
