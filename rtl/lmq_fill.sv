// Fill beats from L2 to the writebacks of the merged loads and the wakeup vector.
module lmq_fill (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // fill port
  input  logic             fill_valid,
  input  logic [4:0]       fill_id,
  input  logic [1:0]       fill_beat,
  input  logic [127:0]     fill_data,

  // beat in its cycle 1
  output logic             beat_first,
  output logic             beat_last,
  output logic             beat_next_last,
  output logic [4:0]       beat_entry,

  // merged loads of the line, read at its first beat, out in that beat's cycle 2
  input  logic [3:0][22:0] slots,
  input  logic [3:0]       slot_valid,

  // wakeup and writeback
  output logic [7:0]       wake_vector,
  output logic             wb_valid,
  output logic [2:0]       wb_thread,
  output logic [11:0]      wb_tag,
  output logic [63:0]      wb_data
);

  localparam int QUEUE_DEPTH = 8;

  // PORT REGISTER
  logic         beat_valid;
  logic         port_clock;
  logic [1:0]   port_beat;
  logic [127:0] port_data;
  logic [1:0]   beat_count;                  // beats of the current line already taken
  logic [3:0]   seen;                        // beat numbers of the current line already taken
  logic [3:0]   seen_before;

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= fill_valid;
  end

  lmq_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    beat_entry <= fill_id;
    port_beat <= fill_beat;
    port_data <= fill_data;
  end

  // BEAT COUNT
  // The four beats of a line come in consecutive cycles and lines never interleave, so a count of beats marks the
  // first and the last of each line whatever the order of their beat numbers. The marks are registered with the
  // beat, from the count that it will find, because they fan out to every miss entry and store entry.
  logic [1:0] count_next;

  assign count_next = beat_count + 2'(beat_valid);
  assign seen_before = beat_first ? 4'd0 : seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
      seen <= '0;
    end else if (beat_valid) begin
      beat_count <= count_next;
      seen <= seen_before | 4'(1 << port_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_first <= 1'b0;
      beat_next_last <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_first <= fill_valid && count_next == 2'd0;
      beat_next_last <= fill_valid && count_next == 2'd2;
      beat_last <= fill_valid && count_next == 2'd3;
    end
  end

  // BEAT STAGE
  logic         stage_valid;
  logic         stage_clock;
  logic [1:0]   stage_beat;
  logic [127:0] stage_data;
  logic [3:0]   stage_seen;
  logic         stage_first;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= beat_valid;
  end

  lmq_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_beat <= port_beat;
    stage_data <= port_data;
    stage_seen <= seen_before;
    stage_first <= beat_first;
  end

  // SLOT COPY
  // The slots are read from the list at the first beat only and kept here for the other three. The fourth beat
  // would otherwise read its entry in the cycle in which a load may allocate the entry again.
  logic             copy_clock;
  logic [3:0][22:0] slot_copy;
  logic [3:0][22:0] line_slots;

  lmq_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (stage_valid && stage_first),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    slot_copy <= slots;
  end

  assign line_slots = stage_first ? slots : slot_copy;

  // EXTRACTION
  logic [3:0]       active;                  // slot has its bytes in this beat
  logic [3:0]       last;                    // last writeback of the slot's thread from this line
  logic [3:0]       later;                   // slot has its bytes in a beat still to come
  logic [3:0][2:0]  slot_thread;
  logic [3:0][11:0] slot_tag;
  logic [3:0][63:0] slot_bytes;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [5:0]  offset;
    logic [1:0]  size;
    logic [63:0] bytes;

    assign offset = line_slots[slot][7:2];
    assign size = line_slots[slot][1:0];
    assign slot_thread[slot] = line_slots[slot][22:20];
    assign slot_tag[slot] = line_slots[slot][19:8];
    assign active[slot] = stage_valid && slot_valid[slot] && offset[5:4] == stage_beat;
    assign later[slot] = stage_valid && slot_valid[slot] && !stage_seen[offset[5:4]] && offset[5:4] != stage_beat;

    // Loads are naturally aligned, so each byte of the result has few possible sources in the beat.
    always_comb begin
      bytes = '0;
      bytes[7:0] = stage_data[8*offset[3:0] +: 8];
      if (size != 2'd0)
        bytes[15:8] = stage_data[8*{offset[3:1], 1'b1} +: 8];
      if (size[1])
        bytes[31:16] = stage_data[8*{offset[3:2], 2'b10} +: 16];
      if (size == 2'd3)
        bytes[63:32] = stage_data[8*{offset[3], 3'b100} +: 32];
    end

    assign slot_bytes[slot] = bytes;
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      last[slot] = active[slot];
      for (int other = 0; other < 4; other++) begin
        if (other != slot && slot_thread[other] == slot_thread[slot] && (later[other] || (active[other] && other > slot)))
          last[slot] = 1'b0;
      end
    end
  end

  // WRITEBACK QUEUE
  // Up to four pushes per beat, in slot order, which is the order in which the loads joined the entry.
  logic [QUEUE_DEPTH-1:0] queue_push;
  logic [1:0]             queue_source [QUEUE_DEPTH];
  logic [2:0]             queue_thread [QUEUE_DEPTH];
  logic [11:0]            queue_tag [QUEUE_DEPTH];
  logic [63:0]            queue_data [QUEUE_DEPTH];
  logic                   queue_last [QUEUE_DEPTH];
  logic [2:0]             queue_write;
  logic [2:0]             queue_read;
  logic [3:0]             queue_count;
  logic [2:0]             push_count;
  logic                   pop;

  always_comb begin
    logic [2:0] position;
    position = '0;
    queue_push = '0;
    push_count = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++)
      queue_source[entry] = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (active[slot]) begin
        position = queue_write + push_count;
        queue_push[position] = 1'b1;
        queue_source[position] = 2'(slot);
        push_count = push_count + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clock;
    logic [1:0]  source;
    logic [2:0]  thread;
    logic [11:0] tag;
    logic [63:0] data;
    logic        final_load;

    assign source = queue_source[entry];

    lmq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      thread <= slot_thread[source];
      tag <= slot_tag[source];
      data <= slot_bytes[source];
      final_load <= last[source];
    end

    assign queue_thread[entry] = thread;
    assign queue_tag[entry] = tag;
    assign queue_data[entry] = data;
    assign queue_last[entry] = final_load;
  end

  assign pop = queue_count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + push_count;
      queue_read <= queue_read + 3'(pop);
      queue_count <= queue_count + 4'(push_count) - 4'(pop);
    end
  end

  // WRITEBACK PORT
  logic wb_clock;
  logic wb_last;

  always_ff @(posedge clk) begin
    if (reset)
      wb_valid <= 1'b0;
    else
      wb_valid <= pop;
  end

  lmq_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (reset || pop || wb_valid),
    .test_enable (scan_en),
    .gated_clk   (wb_clock)
  );

  always_ff @(posedge wb_clock) begin
    if (pop && !reset) begin
      wb_thread <= queue_thread[queue_read];
      wb_tag <= queue_tag[queue_read];
      wb_data <= queue_data[queue_read];
      wb_last <= queue_last[queue_read];
    end else begin
      wb_thread <= '0;
      wb_tag <= '0;
      wb_data <= '0;
      wb_last <= 1'b0;
    end
  end

  // WAKEUP
  always_ff @(posedge clk) begin
    if (reset)
      wake_vector <= '0;
    else
      wake_vector <= wb_valid && wb_last ? 8'd1 << wb_thread : 8'd0;
  end

  // CHECKS
  // Quiet until reset has acted, because the queue count of an all-ones start breaks the bound.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert (5'(queue_count) + 5'(push_count) <= 5'(QUEUE_DEPTH) + 5'(pop));
  end

endmodule
