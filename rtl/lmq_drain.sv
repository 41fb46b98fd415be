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
  output logic                          release_valid,
  output logic [2:0]                    release_thread,

  // load in its cycle 1
  input  logic                          load_valid,
  input  logic [2:0]                    load_thread,
  output logic                          drain_took,

  // store-data read, cycle 0 of a drain
  output logic                          read_valid,
  output logic [2:0]                    read_thread,
  output logic [INDEX_WIDTH-1:0]        read_index,

  // fetched store, cycle 1 of a drain
  output logic [2:0]                    fetch_thread,
  output logic [INDEX_WIDTH-1:0]        fetch_index,
  input  logic [39:3]                   fetch_address,
  input  logic [7:0]                    fetch_byte_enable,
  input  logic [63:0]                   fetch_data,
  input  logic                          fetch_corrected,
  input  logic                          fetch_uncorrectable,

  // load in its cycle 3: its line is that of a drain in flight or held, and whether it allocates
  output logic                          allocate_conflict,
  input  logic                          allocate_valid,

  output logic                          count_corrected,
  output logic                          count_uncorrectable
);

  localparam int THREADS = 8;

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

  // THREAD STATE
  logic [COUNT_WIDTH-1:0] unread [THREADS];           // in the buffer and not yet read for draining
  logic [INDEX_WIDTH-1:0] read_pointer [THREADS];
  logic [7:0]             held;                       // oldest unpresented store held back by a miss entry
  logic [7:0]             in_flight;                  // a store read and not yet presented
  logic [7:0]             oldest_line_match;          // oldest unpresented store shares the deciding load's line
  logic [3:0]             lost [THREADS];             // cycles waiting and not picked, up to eight
  logic [2:0]             last_grant;

  // PIPELINE STATE
  // Between the pick and the port a drain is in the fetch stage or the skid register, and at most two drains are
  // in flight besides the one presented, so the drain behind the port is always the one presented next.
  logic                   fetch_valid;
  logic                   skid_valid;
  logic [2:0]             skid_thread;
  logic [INDEX_WIDTH-1:0] skid_index;
  logic [39:3]            skid_address;
  logic [7:0]             skid_byte_enable;
  logic [63:0]            skid_data;
  logic                   skid_poison;
  logic                   skid_corrected;
  logic                   skid_drop;                  // a miss entry was allocated for the skid store's line
  logic                   skid_live;
  logic [INDEX_WIDTH-1:0] port_index;
  logic                   port_free;
  logic                   skid_match;                 // line match with the load in cycle 3
  logic                   fetch_match;
  logic                   port_match;
  logic                   skid_line_match;            // the same, taken a cycle early from the load in cycle 2
  logic                   fetch_line_match;
  logic                   port_line_match;
  logic                   move;
  logic [2:0]             moved_thread;

  // NEXT STORE OF EACH THREAD
  logic [7:0] next_held;
  logic [7:0] next_line_match;

  logic [7:0] next_line_match_early;
  logic [STORE_ENTRIES-1:0] line_match_early [THREADS];

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_next
    assign line_match_early[thread] = store_line_match_early[thread];
    assign next_held[thread] = store_held[thread][read_pointer[thread]];
    assign next_line_match[thread] = store_line_match[thread][read_pointer[thread]];
    assign next_line_match_early[thread] = store_line_match_early[thread][read_pointer[thread]];
  end

  // ARBITER
  // A thread whose next store has a miss entry for its line takes no part, nor one whose next store shares its line
  // with the load allocating in this cycle, so a drain once picked meets a miss to its line only while the port is
  // stalled (see DROP). The pick is formed both ways and the allocation selects, so that it arrives last. A
  // held-back store need not wait for the load, which replays on its line anyway.
  logic [7:0] waiting;
  logic [7:0] ready;
  logic [7:0] ready_beside;
  logic [7:0] starving;
  logic [7:0] above_watermark;
  logic [7:0] load_onehot;
  logic [7:0] grant_alone;
  logic [7:0] grant_beside;
  logic [7:0] grant;
  logic       credit;
  logic       issue;
  logic       take;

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

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      waiting[thread] = unread[thread] != '0 && !next_held[thread];
      starving[thread] = lost[thread][3];
      above_watermark[thread] = 6'(store_count[thread]) >= 6'(drain_watermark);
    end
  end

  // A pick must find room at the port or in the skid register when it lands, with no acceptance in between.
  // drain_ready reaches the macro read address through this term.
  assign take = drain_valid && drain_ready;
  assign credit = 2'(drain_valid) + 2'(skid_valid) + 2'(fetch_valid) - 2'(take) <= 2'd1;

  // The load's thread is left out, so forward and drain reads never meet on one macro pair, unless it has waited
  // eight cycles. A thread that presents a load in every cycle would otherwise never drain.
  assign load_onehot = load_valid ? 8'd1 << load_thread : 8'd0;
  assign ready = waiting & (~load_onehot | starving);
  assign ready_beside = ready & ~(next_line_match & ~(held & ~in_flight));

  assign grant_alone = arbitrate(ready, starving, above_watermark, last_grant);
  assign grant_beside = arbitrate(ready_beside, starving, above_watermark, last_grant);
  assign grant = !credit ? 8'd0 : allocate_valid ? grant_beside : grant_alone;
  assign issue = grant != 8'd0;

  always_comb begin
    read_thread = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (grant[thread])
        read_thread = read_thread | 3'(thread);
    end
  end

  assign read_valid = issue;
  assign read_index = read_pointer[read_thread];
  assign drain_took = issue && load_valid && grant[load_thread];

  // DROP
  // A load may allocate the line of the skid store while the port is stalled, because that store is not presented
  // in the next cycle. The store is then dropped and read again once the entry frees, and a pick of its thread in
  // the same cycle is cancelled. No pick lands behind it, since the stalled port and the skid leave no credit.
  logic drop_kill;

  assign drop_kill = skid_drop && read_thread == skid_thread;

  // THREAD UPDATE
  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    logic written;
    logic dropped;

    assign written = write_valid && write_thread == thread;
    assign dropped = skid_drop && skid_thread == thread;

    always_ff @(posedge clk) begin
      if (reset) begin
        unread[thread] <= '0;
        read_pointer[thread] <= '0;
        held[thread] <= 1'b0;
        lost[thread] <= '0;
      end else begin
        if (dropped) begin
          unread[thread] <= unread[thread] + COUNT_WIDTH'(written) + COUNT_WIDTH'(1);
          read_pointer[thread] <= skid_index;
        end else begin
          unread[thread] <= unread[thread] + COUNT_WIDTH'(written) - COUNT_WIDTH'(grant[thread]);
          if (grant[thread])
            read_pointer[thread] <= next_index(read_pointer[thread]);
        end

        // Held from the first cycle its oldest unpresented store waits on a miss entry until that store is presented
        if (unread[thread] != '0 && next_held[thread] && !in_flight[thread])
          held[thread] <= 1'b1;
        else if (move && moved_thread == thread)
          held[thread] <= 1'b0;

        // A store that only shares its line with the deciding load still counts as waiting.
        if (!waiting[thread] || grant[thread])
          lost[thread] <= '0;
        else if (!starving[thread])
          lost[thread] <= lost[thread] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      last_grant <= '0;
    else if (issue)
      last_grant <= read_thread;
  end

  // FETCH STAGE
  logic fetch_clock;

  always_ff @(posedge clk) begin
    if (reset)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= issue && !drop_kill;
  end

  lmq_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_thread <= read_thread;
    fetch_index <= read_index;
  end

  // PORT AND SKID
  // The skid store goes to the port ahead of the fetched one. A fetched store that finds the port busy waits in the
  // skid register, which is then free because at most two drains are in flight.
  logic move_skid;
  logic skid_load;

  assign skid_live = skid_valid && !skid_drop;
  assign port_free = !drain_valid || drain_ready;
  assign move = port_free && (skid_live || fetch_valid);
  assign move_skid = skid_live;
  assign moved_thread = move_skid ? skid_thread : fetch_thread;
  assign skid_load = fetch_valid && (port_free ? skid_live : !skid_live);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      skid_drop <= 1'b0;
    end else begin
      skid_valid <= skid_load || (skid_live && !port_free);
      skid_drop <= allocate_valid && drain_valid && !drain_ready && (skid_match || fetch_match);
    end
  end

  logic skid_clock;

  lmq_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_thread <= fetch_thread;
    skid_index <= fetch_index;
    skid_address <= fetch_address;
    skid_byte_enable <= fetch_byte_enable;
    skid_data <= fetch_data;
    skid_poison <= fetch_uncorrectable;
    skid_corrected <= fetch_corrected;
  end

  // ALLOCATION CONFLICT
  // A load may not allocate the line of the drain presented in its cycle 3 or in the next cycle, nor the line of a
  // held-back store, which would otherwise wait for as long as loads keep missing on its line. Every such store is
  // still in the buffer, so its line match with the load comes from the buffer entry.
  logic [7:0] held_conflict;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      in_flight[thread] = (skid_valid && skid_thread == 3'(thread)) || (fetch_valid && fetch_thread == 3'(thread));
      if (skid_valid && skid_thread == 3'(thread))
        oldest_line_match[thread] = skid_line_match;
      else if (fetch_valid && fetch_thread == 3'(thread))
        oldest_line_match[thread] = fetch_line_match;
      else
        oldest_line_match[thread] = next_line_match[thread];
    end
  end

  assign port_match = drain_valid && port_line_match;
  assign skid_match = skid_live && skid_line_match;
  assign fetch_match = fetch_valid && fetch_line_match;

  // Each drain in flight compares its line with the load now in cycle 2, which is in cycle 3 when the compare is
  // used, so the compares of the next cycle follow the drains to where they will be.
  logic fetch_early;
  logic skid_early;
  logic port_early;

  assign fetch_early = line_match_early[fetch_thread][fetch_index];
  assign skid_early = line_match_early[skid_thread][skid_index];
  assign port_early = line_match_early[release_thread][port_index];

  always_ff @(posedge clk) begin
    fetch_line_match <= (grant & next_line_match_early) != 8'd0;
    skid_line_match <= skid_load ? fetch_early : skid_early;
    port_line_match <= move ? (move_skid ? skid_early : fetch_early) : port_early;
  end

  assign held_conflict = held & oldest_line_match;

  assign allocate_conflict = port_match || (port_free && (skid_live ? skid_match : fetch_match)) ||
                             held_conflict != 8'd0;

  // DRAIN PORT
  logic output_clock;
  logic move_poison;
  logic move_corrected;

  always_ff @(posedge clk) begin
    if (reset)
      drain_valid <= 1'b0;
    else
      drain_valid <= move || (drain_valid && !drain_ready);
  end

  lmq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reset || move || take),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (move && !reset) begin
      release_thread <= moved_thread;
      port_index <= move_skid ? skid_index : fetch_index;
      drain_addr <= move_skid ? skid_address : fetch_address;
      drain_be <= move_skid ? skid_byte_enable : fetch_byte_enable;
      drain_data <= move_skid ? skid_data : fetch_data;
      drain_poison <= move_skid ? skid_poison : fetch_uncorrectable;
    end else begin
      release_thread <= '0;
      port_index <= '0;
      drain_addr <= '0;
      drain_be <= '0;
      drain_data <= '0;
      drain_poison <= 1'b0;
    end
  end

  assign release_valid = take;

  // ECC COUNT
  // Each store counts once, when it moves to the port, so a read of a dropped store does not count.
  assign move_poison = move_skid ? skid_poison : fetch_uncorrectable;
  assign move_corrected = move_skid ? skid_corrected : fetch_corrected;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_corrected <= 1'b0;
      count_uncorrectable <= 1'b0;
    end else begin
      count_corrected <= move && move_corrected && !move_poison;
      count_uncorrectable <= move && move_poison;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(fetch_valid && skid_live && !port_free));
      assert (!(issue && !drop_kill && unread[read_thread] == '0));
    end
  end

endmodule
