// Store data with SEC-DED in two macros per thread, written at commit and read for forwarding and draining.
module lmq_store_data #(
  parameter  int STORE_ENTRIES = 12,
  localparam int INDEX_WIDTH = $clog2(STORE_ENTRIES)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // store port, cycle 0
  input  logic                        store_accept,
  input  logic [2:0]                  st_thread,
  input  logic [39:3]                 st_addr,
  input  logic [7:0]                  st_be,
  input  logic [63:0]                 st_data,

  // commit write, cycle 1
  output logic                        write_valid,
  output logic [2:0]                  write_thread,
  output logic [39:3]                 write_address,
  output logic [7:0]                  write_byte_enable,
  input  logic [INDEX_WIDTH-1:0]      write_index,

  // error injection
  input  logic                        inject_armed,
  input  logic [6:0]                  inject_position_a,
  input  logic                        inject_flip_a,
  input  logic [6:0]                  inject_position_b,
  input  logic                        inject_flip_b,
  output logic                        inject_used,

  // forward read, issued in cycle 1 of a load, codewords in cycle 2
  input  logic                        forward_read,
  input  logic [2:0]                  forward_thread,
  input  logic [INDEX_WIDTH-1:0]      forward_index,
  output logic [77:0]                 forward_codeword,

  // drain read, corrected data in the cycle after the read
  input  logic [7:0]                  drain_read,     // one-hot thread
  input  logic [7:0][INDEX_WIDTH-1:0] drain_index,    // per thread
  output logic [63:0]                 drain_data,
  output logic                        drain_corrected,
  output logic                        drain_uncorrectable
);

  localparam int THREADS = 8;

  // COMMIT REGISTER
  logic        commit_clock;
  logic        commit_inject;                 // this store takes the armed flips
  logic [63:0] commit_data;

  always_ff @(posedge clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= store_accept;
  end

  lmq_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (store_accept),
    .test_enable (scan_en),
    .gated_clk   (commit_clock)
  );

  // The arm bit drops in the cycle after inject_used, so the store accepted in that cycle must not take it too.
  always_ff @(posedge commit_clock) begin
    write_thread <= st_thread;
    write_address <= st_addr;
    write_byte_enable <= st_be;
    commit_data <= st_data;
    commit_inject <= inject_armed && !inject_used;
  end

  assign inject_used = write_valid && commit_inject;

  // ENCODE AND INJECT
  logic [77:0] clean_codeword;
  logic [77:0] flip;
  logic [77:0] stored_codeword;

  lmq_secded_enc u_encode_low (
    .data     (commit_data[31:0]),
    .codeword (clean_codeword[38:0])
  );

  lmq_secded_enc u_encode_high (
    .data     (commit_data[63:32]),
    .codeword (clean_codeword[77:39])
  );

  always_comb begin
    for (int position = 0; position < 78; position++)
      flip[position] = (inject_flip_a && inject_position_a == 7'(position)) != (inject_flip_b && inject_position_b == 7'(position));
  end

  assign stored_codeword = clean_codeword ^ (commit_inject ? flip : 78'd0);

  // MACROS
  logic [77:0] read_word [THREADS];

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    logic        write_here;
    logic        drain_here;
    logic        read_here;
    logic [4:0]  read_address;
    logic [45:0] low_word;
    logic [45:0] high_word;

    assign write_here = write_valid && write_thread == thread;
    assign drain_here = drain_read[thread];
    assign read_here = drain_here || (forward_read && forward_thread == thread);
    assign read_address = drain_here ? 5'(drain_index[thread]) : 5'(forward_index);

    lmq_sram_32x46 u_bank_low (
      .clk           (clk),
      .read_enable   (read_here),
      .read_address  (read_address),
      .read_data     (low_word),
      .write_enable  (write_here),
      .write_address (5'(write_index)),
      .write_data    ({7'd0, stored_codeword[38:0]}),
      .write_mask    ({46{1'b1}})
    );

    lmq_sram_32x46 u_bank_high (
      .clk           (clk),
      .read_enable   (read_here),
      .read_address  (read_address),
      .read_data     (high_word),
      .write_enable  (write_here),
      .write_address (5'(write_index)),
      .write_data    ({7'd0, stored_codeword[77:39]}),
      .write_mask    ({46{1'b1}})
    );

    assign read_word[thread] = {high_word[38:0], low_word[38:0]};
  end

  // READ MULTIPLEXERS
  logic [2:0]  forward_thread_read;
  logic [7:0]  drain_thread_read;
  logic [77:0] drain_codeword;
  logic        corrected_low;
  logic        corrected_high;
  logic        uncorrectable_low;
  logic        uncorrectable_high;

  always_ff @(posedge clk) begin
    forward_thread_read <= forward_thread;
    drain_thread_read <= drain_read;
  end

  assign forward_codeword = read_word[forward_thread_read];

  always_comb begin
    drain_codeword = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (drain_thread_read[thread])
        drain_codeword = drain_codeword | read_word[thread];
    end
  end

  // DRAIN CORRECTION
  lmq_secded_dec u_decode_low (
    .codeword      (drain_codeword[38:0]),
    .data          (drain_data[31:0]),
    .corrected     (corrected_low),
    .uncorrectable (uncorrectable_low)
  );

  lmq_secded_dec u_decode_high (
    .codeword      (drain_codeword[77:39]),
    .data          (drain_data[63:32]),
    .corrected     (corrected_high),
    .uncorrectable (uncorrectable_high)
  );

  assign drain_uncorrectable = uncorrectable_low || uncorrectable_high;
  assign drain_corrected = corrected_low || corrected_high;

endmodule
