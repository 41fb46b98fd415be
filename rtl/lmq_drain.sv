// In-order store drain per thread, with the thread arbiter, the miss check and the drain port.
module lmq_drain #(
  parameter  int STORE_ENTRIES = 16,
  localparam int INDEX_WIDTH = $clog2(STORE_ENTRIES),
  localparam int COUNT_WIDTH = $clog2(STORE_ENTRIES + 1)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // drain port
  output logic                        drain_valid,
  output logic [39:3]                 drain_addr,
  output logic [7:0]                  drain_be,
  output logic [63:0]                 drain_data,
  output logic                        drain_poison,
  input  logic                        drain_ready,

  input  logic [4:0]                  drain_watermark,

  // buffer state
  input  logic [7:0][COUNT_WIDTH-1:0] store_count,
  input  logic                        write_valid,
  input  logic [2:0]                  write_thread,
  output logic                        release_valid,
  output logic [2:0]                  release_thread,

  // load in its cycle 1
  input  logic                        load_valid,
  input  logic [2:0]                  load_thread,
  output logic                        drain_took,

  // store-data read, cycle 0 of a drain
  output logic                        read_valid,
  output logic [2:0]                  read_thread,
  output logic [INDEX_WIDTH-1:0]      read_index,

  // fetched store, cycle 1 of a drain
  output logic [2:0]                  fetch_thread,
  output logic [INDEX_WIDTH-1:0]      fetch_index,
  input  logic [39:3]                 fetch_address,
  input  logic [7:0]                  fetch_byte_enable,
  input  logic [63:0]                 fetch_data,
  input  logic                        fetch_corrected,
  input  logic                        fetch_uncorrectable,

  // miss check of the store next in line
  output logic [39:6]                 check_line,
  input  logic                        check_hit,
  input  logic [4:0]                  check_entry,
  input  logic                        free_valid,
  input  logic [4:0]                  free_entry,

  // line of a load about to allocate a miss entry, in its cycle 3
  input  logic [39:6]                 allocate_line,
  output logic                        allocate_conflict,

  output logic                        count_corrected,
  output logic                        count_uncorrectable
);

  localparam int THREADS = 8;
  localparam int QUEUE_DEPTH = 3;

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
  logic [7:0]             blocked;                    // next store waits for a miss entry to free
  logic [4:0]             block_entry [THREADS];
  logic [3:0]             lost [THREADS];             // cycles ready and not picked, up to eight
  logic [7:0]             held;                       // next store held back by a miss entry and not yet presented
  logic [39:6]            held_line [THREADS];
  logic [2:0]             last_grant;

  // PIPELINE STATE
  logic                   fetch_valid;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [2:0]             queue_thread [QUEUE_DEPTH];
  logic [INDEX_WIDTH-1:0] queue_index [QUEUE_DEPTH];
  logic [39:3]            queue_address [QUEUE_DEPTH];
  logic [7:0]             queue_byte_enable [QUEUE_DEPTH];
  logic [63:0]            queue_data [QUEUE_DEPTH];
  logic                   queue_poison [QUEUE_DEPTH];
  logic                   queue_corrected [QUEUE_DEPTH];

  // ARBITER
  logic [7:0] ready;
  logic [7:0] starving;
  logic [7:0] above_watermark;
  logic [7:0] load_onehot;
  logic [7:0] eligible;
  logic [7:0] candidates;
  logic [7:0] grant;
  logic       credit;
  logic       issue;
  logic [1:0] queue_count;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      ready[thread] = unread[thread] != '0 && !blocked[thread];
      starving[thread] = lost[thread][3];
      above_watermark[thread] = 6'(store_count[thread]) >= 6'(drain_watermark);
    end
  end

  always_comb begin
    queue_count = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++)
      queue_count = queue_count + 2'(queue_valid[slot]);
  end

  // Reads land three deep at most, counted without drain_ready, so that the port stays off the macro address.
  assign credit = 3'(queue_count) + 3'(fetch_valid) < 3'(QUEUE_DEPTH);

  // The load's thread is left out, so forward and drain reads never meet on one macro pair, unless it has waited
  // eight cycles. A thread that presents a load in every cycle would otherwise never drain.
  assign load_onehot = load_valid ? 8'd1 << load_thread : 8'd0;
  assign eligible = ready & (~load_onehot | starving);

  always_comb begin
    if ((eligible & starving) != 8'd0)
      candidates = eligible & starving;
    else if ((eligible & above_watermark) != 8'd0)
      candidates = eligible & above_watermark;
    else
      candidates = eligible;
  end

  assign grant = credit ? pick_after(candidates, last_grant) : 8'd0;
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

  // MISS CHECK
  // The store next in line is checked against the miss entries in the cycle before it is presented. If its line
  // has an entry, the thread's stores in flight are dropped and read again once that entry frees.
  logic       squash;
  logic [2:0] squash_thread;
  logic       move;
  logic       take;

  assign check_line = queue_address[0][39:6];
  assign squash = queue_valid[0] && check_hit;
  assign squash_thread = queue_thread[0];
  assign take = drain_valid && drain_ready;
  assign move = queue_valid[0] && !check_hit && (!drain_valid || drain_ready);

  // ALLOCATION CONFLICT
  // A load may not allocate the line of the presented drain, of the store that moves to the port at this edge, or
  // of a held-back store, which would otherwise be held off for as long as loads keep missing on its line.
  logic [7:0] held_match;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++)
      held_match[thread] = held[thread] && held_line[thread] == allocate_line;
  end

  assign allocate_conflict = (drain_valid && drain_addr[39:6] == allocate_line) ||
                             (queue_valid[0] && (!drain_valid || drain_ready) && queue_address[0][39:6] == allocate_line) ||
                             held_match != 8'd0;

  // THREAD UPDATE
  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    logic                   written;
    logic                   squashed;
    logic                   presented;
    logic [COUNT_WIDTH-1:0] returned;

    assign written = write_valid && write_thread == thread;
    assign squashed = squash && squash_thread == thread;
    assign presented = move && queue_thread[0] == thread;

    always_comb begin
      returned = COUNT_WIDTH'(fetch_valid && fetch_thread == thread);
      for (int slot = 0; slot < QUEUE_DEPTH; slot++)
        returned = returned + COUNT_WIDTH'(queue_valid[slot] && queue_thread[slot] == thread);
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        unread[thread] <= '0;
        read_pointer[thread] <= '0;
        blocked[thread] <= 1'b0;
        held[thread] <= 1'b0;
        lost[thread] <= '0;
      end else begin
        if (squashed) begin
          unread[thread] <= unread[thread] + COUNT_WIDTH'(written) + returned;
          read_pointer[thread] <= queue_index[0];
        end else begin
          unread[thread] <= unread[thread] + COUNT_WIDTH'(written) - COUNT_WIDTH'(grant[thread]);
          if (grant[thread])
            read_pointer[thread] <= next_index(read_pointer[thread]);
        end

        if (squashed)
          blocked[thread] <= 1'b1;
        else if (free_valid && free_entry == block_entry[thread])
          blocked[thread] <= 1'b0;

        if (squashed)
          held[thread] <= 1'b1;
        else if (presented)
          held[thread] <= 1'b0;

        if (!ready[thread] || grant[thread])
          lost[thread] <= '0;
        else if (!starving[thread])
          lost[thread] <= lost[thread] + 4'd1;
      end
    end

    logic        hold_clock;
    logic [4:0]  hold_entry;
    logic [39:6] hold_line;

    lmq_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (squashed),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      hold_entry <= check_entry;
      hold_line <= queue_address[0][39:6];
    end

    assign block_entry[thread] = hold_entry;
    assign held_line[thread] = hold_line;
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
      fetch_valid <= issue && !(squash && read_thread == squash_thread);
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

  // QUEUE
  // The queue stays packed from slot 0. A squash removes every entry of its thread, wherever it stands.
  logic                   push;
  logic [QUEUE_DEPTH-1:0] keep;
  logic [QUEUE_DEPTH-1:0] queue_valid_next;
  logic [QUEUE_DEPTH-1:0] queue_load;
  logic [1:0]             queue_source [QUEUE_DEPTH];      // 3 selects the fetched store
  logic [1:0]             rank;

  assign push = fetch_valid && !(squash && fetch_thread == squash_thread);

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++)
      keep[slot] = queue_valid[slot] && !(slot == 0 && move) && !(squash && queue_thread[slot] == squash_thread);
  end

  always_comb begin
    queue_valid_next = '0;
    queue_load = '0;
    rank = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++)
      queue_source[slot] = 2'(slot);
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (keep[slot]) begin
        queue_valid_next[rank] = 1'b1;
        queue_load[rank] = rank != 2'(slot);
        queue_source[rank] = 2'(slot);
        rank = rank + 2'd1;
      end
    end
    if (push && rank < 2'(QUEUE_DEPTH)) begin
      queue_valid_next[rank] = 1'b1;
      queue_load[rank] = 1'b1;
      queue_source[rank] = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      queue_valid <= '0;
    else
      queue_valid <= queue_valid_next;
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic                   slot_clock;
    logic [2:0]             thread;
    logic [INDEX_WIDTH-1:0] index;
    logic [39:3]            address;
    logic [7:0]             byte_enable;
    logic [63:0]            data;
    logic                   poison;
    logic                   corrected;

    lmq_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (queue_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (queue_source[slot] == 2'd3) begin
        thread <= fetch_thread;
        index <= fetch_index;
        address <= fetch_address;
        byte_enable <= fetch_byte_enable;
        data <= fetch_data;
        poison <= fetch_uncorrectable;
        corrected <= fetch_corrected;
      end else begin
        thread <= queue_thread[queue_source[slot]];
        index <= queue_index[queue_source[slot]];
        address <= queue_address[queue_source[slot]];
        byte_enable <= queue_byte_enable[queue_source[slot]];
        data <= queue_data[queue_source[slot]];
        poison <= queue_poison[queue_source[slot]];
        corrected <= queue_corrected[queue_source[slot]];
      end
    end

    assign queue_thread[slot] = thread;
    assign queue_index[slot] = index;
    assign queue_address[slot] = address;
    assign queue_byte_enable[slot] = byte_enable;
    assign queue_data[slot] = data;
    assign queue_poison[slot] = poison;
    assign queue_corrected[slot] = corrected;
  end

  // DRAIN PORT
  logic output_clock;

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
      release_thread <= queue_thread[0];
      drain_addr <= queue_address[0];
      drain_be <= queue_byte_enable[0];
      drain_data <= queue_data[0];
      drain_poison <= queue_poison[0];
    end else begin
      release_thread <= '0;
      drain_addr <= '0;
      drain_be <= '0;
      drain_data <= '0;
      drain_poison <= 1'b0;
    end
  end

  assign release_valid = take;

  // ECC COUNT
  // Each store counts once, when it moves to the port, so a read dropped by a squash does not count.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_corrected <= 1'b0;
      count_uncorrectable <= 1'b0;
    end else begin
      count_corrected <= move && queue_corrected[0] && !queue_poison[0];
      count_uncorrectable <= move && queue_poison[0];
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(push && keep == '1));
      assert (!(issue && unread[read_thread] == '0));
    end
  end

endmodule
