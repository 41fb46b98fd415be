// SEC-DED (39,32) Hsiao decoder and corrector.
module lmq_secded_dec (
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Must match the table in lmq_secded_enc.
  localparam logic [223:0] CHECK_MASK = {
    32'hed522910,  // check bit 6
    32'hdaa91488,  // check bit 5
    32'hb664b244,  // check bit 4
    32'h719c4e22,  // check bit 3
    32'h0f83c1e1,  // check bit 2
    32'h007fc01f,  // check bit 1
    32'h00003fff   // check bit 0
  };

  logic [6:0]  syndrome;
  logic [31:0] data_error;
  logic        check_error;

  // SYNDROME
  for (genvar row = 0; row < 7; row++) begin : g_syndrome
    assign syndrome[row] = ^(codeword[31:0] & CHECK_MASK[32 * row +: 32]) ^ codeword[32 + row];
  end

  // DATA BIT LOCATOR
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_locate
    logic [6:0] column;
    for (genvar row = 0; row < 7; row++) begin : g_column
      assign column[row] = CHECK_MASK[32 * row + bit_index];
    end
    assign data_error[bit_index] = syndrome == column;
  end

  // CLASSIFY
  // A syndrome of weight one is a flipped check bit. Even weights and odd weights that match no column are
  // uncorrectable, and no data bit is inverted for them, so the raw data passes.
  assign check_error = syndrome != 7'd0 && (syndrome & (syndrome - 7'd1)) == 7'd0;
  assign corrected = data_error != 32'd0 || check_error;
  assign uncorrectable = syndrome != 7'd0 && !corrected;
  assign data = codeword[31:0] ^ data_error;

endmodule
