// Load pipeline from the load port to the forwarded-data register.
module lmq_lookup (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         config_ready,
  input  logic [7:0]   thread_enable,

  // load port
  input  logic         ld_valid,
  input  logic [2:0]   ld_thread,
  input  logic [39:0]  ld_addr,
  input  logic [1:0]   ld_size,
  input  logic [11:0]  ld_tag,
  output logic         ld_ready,

  // L1 result, cycle 2
  input  logic         l1_hit,
  input  logic [63:0]  l1_data,

  // forwarded data, cycle 4
  output logic         fwd_valid,
  output logic [2:0]   fwd_thread,
  output logic [11:0]  fwd_tag,
  output logic [1:0]   fwd_status,
  output logic [63:0]  fwd_data,

  // store match, cycle 1
  output logic         lookup_valid,
  output logic [2:0]   lookup_thread,
  output logic [39:3]  lookup_address,
  output logic [7:0]   lookup_mask,
  input  logic         forward_hit,
  input  logic [7:0]   youngest_byte_enable,
  input  logic [7:0]   union_byte_enable,
  input  logic         drain_took,
  output logic         stage2_valid,
  output logic [39:6]  stage2_line,

  // store data, cycle 2
  input  logic [77:0]  forward_codeword,

  // miss entries: the cycle 1 match, the entry gone from this cycle on, the entry allocated in the previous cycle
  input  logic [31:0]  entry_match,
  input  logic [31:0]  entry_freeing,
  input  logic [31:0]  entry_allocated,

  // miss path, cycle 3
  output logic         miss_request,
  output logic [2:0]   miss_thread,
  output logic [39:0]  miss_address,
  output logic [1:0]   miss_size,
  output logic [11:0]  miss_tag,
  output logic [31:0]  miss_target,
  input  logic         miss_accept,

  output logic         count_corrected,
  output logic         count_uncorrectable
);

  localparam logic [1:0] STATUS_DATA = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_REPLAY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  function automatic logic [7:0] byte_mask(input logic [1:0] size, input logic [2:0] offset);
    logic [7:0] bytes;
    case (size)
      2'd0:    bytes = 8'h01;
      2'd1:    bytes = 8'h03;
      2'd2:    bytes = 8'h0f;
      default: bytes = 8'hff;
    endcase
    return bytes << offset;
  endfunction

  // PORT REGISTER
  logic        accept;
  logic        port_clock;
  logic        valid_1;
  logic [2:0]  thread_1;
  logic [39:0] address_1;
  logic [1:0]  size_1;
  logic [11:0] tag_1;
  logic [7:0]  mask_1;

  assign accept = ld_valid && ld_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ld_ready <= 1'b0;
      valid_1 <= 1'b0;
    end else begin
      ld_ready <= config_ready;
      valid_1 <= accept;
    end
  end

  lmq_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    thread_1 <= ld_thread;
    address_1 <= ld_addr;
    size_1 <= ld_size;
    tag_1 <= ld_tag;
    mask_1 <= byte_mask(ld_size, ld_addr[2:0]);
  end

  // MATCH STAGE
  logic        valid_2;
  logic        match_clock;
  logic [2:0]  thread_2;
  logic [39:0] address_2;
  logic [1:0]  size_2;
  logic [11:0] tag_2;
  logic [7:0]  mask_2;
  logic        hit_2;
  logic        drain_took_2;
  logic [7:0]  youngest_2;
  logic [7:0]  union_2;
  logic [31:0] match_2;
  logic        same_line_one_ahead_2;     // line of the load one cycle ahead
  logic        same_line_two_ahead_2;     // line of the load two cycles ahead

  logic        valid_3;
  logic [39:0] address_3;

  assign lookup_valid = valid_1;
  assign lookup_thread = thread_1;
  assign lookup_address = address_1[39:3];
  assign lookup_mask = mask_1;

  always_ff @(posedge clk) begin
    if (reset)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  assign stage2_valid = valid_2;
  assign stage2_line = address_2[39:6];

  lmq_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (match_clock)
  );

  always_ff @(posedge match_clock) begin
    thread_2 <= thread_1;
    address_2 <= address_1;
    size_2 <= size_1;
    tag_2 <= tag_1;
    mask_2 <= mask_1;
    hit_2 <= forward_hit;
    drain_took_2 <= drain_took;
    youngest_2 <= youngest_byte_enable;
    union_2 <= union_byte_enable;
    match_2 <= entry_match & ~entry_freeing;
    same_line_one_ahead_2 <= valid_2 && address_2[39:6] == address_1[39:6];
    same_line_two_ahead_2 <= valid_3 && address_3[39:6] == address_1[39:6];
  end

  // READ STAGE
  // A matched entry that is gone by cycle 3 is dropped, so the load never merges into it once reused. The load two
  // ahead allocated in the previous cycle, and its entry joins the match here.
  logic        read_clock;
  logic [2:0]  thread_3;
  logic [1:0]  size_3;
  logic [11:0] tag_3;
  logic [7:0]  mask_3;
  logic        hit_3;
  logic        drain_took_3;
  logic        read_counted_3;             // the read of the youngest store counts in the ECC status
  logic        other_store_3;              // another older store enables a byte the youngest leaves out
  logic        uncovered_3;                // the youngest store leaves a load byte out
  logic [7:0]  youngest_3;
  logic [31:0] match_3;
  logic        same_line_one_ahead_3;
  logic [77:0] codeword_3;
  logic        l1_hit_3;
  logic [63:0] l1_data_3;

  always_ff @(posedge clk) begin
    if (reset)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
  end

  lmq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    thread_3 <= thread_2;
    address_3 <= address_2;
    size_3 <= size_2;
    tag_3 <= tag_2;
    mask_3 <= mask_2;
    hit_3 <= hit_2;
    drain_took_3 <= drain_took_2;
    read_counted_3 <= hit_2 && !drain_took_2;
    other_store_3 <= (union_2 & mask_2 & ~youngest_2) != 8'd0;
    uncovered_3 <= (mask_2 & ~youngest_2) != 8'd0;
    youngest_3 <= youngest_2;
    match_3 <= (match_2 & ~entry_freeing) | (same_line_two_ahead_2 ? entry_allocated : 32'd0);
    same_line_one_ahead_3 <= same_line_one_ahead_2;
    codeword_3 <= forward_codeword;
    l1_hit_3 <= l1_hit;
    l1_data_3 <= l1_data;
  end

  // CORRECTION
  logic [63:0] store_word;
  logic        corrected_low;
  logic        corrected_high;
  logic        uncorrectable_low;
  logic        uncorrectable_high;

  lmq_secded_dec u_decode_low (
    .codeword      (codeword_3[38:0]),
    .data          (store_word[31:0]),
    .corrected     (corrected_low),
    .uncorrectable (uncorrectable_low)
  );

  lmq_secded_dec u_decode_high (
    .codeword      (codeword_3[77:39]),
    .data          (store_word[63:32]),
    .corrected     (corrected_high),
    .uncorrectable (uncorrectable_high)
  );

  // DECISION
  logic       enabled;
  logic       forward_replay;
  logic       forward_error;
  logic [1:0] status;

  assign enabled = thread_enable[thread_3];
  assign forward_replay = other_store_3 || drain_took_3 || (uncovered_3 && !l1_hit_3);
  assign forward_error = (uncorrectable_low && (mask_3 & youngest_3 & 8'h0f) != 8'd0) ||
                         (uncorrectable_high && (mask_3 & youngest_3 & 8'hf0) != 8'd0);

  assign miss_request = valid_3 && enabled && !hit_3 && !l1_hit_3;
  assign miss_thread = thread_3;
  assign miss_address = address_3;
  assign miss_size = size_3;
  assign miss_tag = tag_3;
  assign miss_target = (match_3 & ~entry_freeing) | (same_line_one_ahead_3 ? entry_allocated : 32'd0);

  always_comb begin
    if (!enabled)
      status = STATUS_REPLAY;
    else if (hit_3)
      status = forward_replay ? STATUS_REPLAY : forward_error ? STATUS_ERROR : STATUS_DATA;
    else if (l1_hit_3)
      status = STATUS_DATA;
    else
      status = miss_accept ? STATUS_MISS : STATUS_REPLAY;
  end

  // MERGE AND ALIGN
  logic [63:0] merged;
  logic [63:0] shifted;
  logic [63:0] aligned;

  always_comb begin
    for (int index = 0; index < 8; index++)
      merged[8*index +: 8] = hit_3 && youngest_3[index] ? store_word[8*index +: 8] : l1_data_3[8*index +: 8];
  end

  assign shifted = merged >> {address_3[2:0], 3'b000};

  always_comb begin
    case (size_3)
      2'd0:    aligned = {56'd0, shifted[7:0]};
      2'd1:    aligned = {48'd0, shifted[15:0]};
      2'd2:    aligned = {32'd0, shifted[31:0]};
      default: aligned = shifted;
    endcase
  end

  // FORWARD REGISTER
  logic forward_clock;

  always_ff @(posedge clk) begin
    if (reset)
      fwd_valid <= 1'b0;
    else
      fwd_valid <= valid_3;
  end

  lmq_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (reset || valid_3 || fwd_valid),
    .test_enable (scan_en),
    .gated_clk   (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    if (valid_3 && !reset) begin
      fwd_thread <= thread_3;
      fwd_tag <= tag_3;
      fwd_status <= status;
      fwd_data <= status == STATUS_DATA ? aligned : 64'd0;
    end else begin
      fwd_thread <= '0;
      fwd_tag <= '0;
      fwd_status <= '0;
      fwd_data <= '0;
    end
  end

  // ECC COUNT
  // A forward read counts whatever the load's status, unless the drain took the read.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_corrected <= 1'b0;
      count_uncorrectable <= 1'b0;
    end else begin
      count_corrected <= valid_3 && read_counted_3 && !uncorrectable_low && !uncorrectable_high &&
                         (corrected_low || corrected_high);
      count_uncorrectable <= valid_3 && read_counted_3 && (uncorrectable_low || uncorrectable_high);
    end
  end

endmodule
