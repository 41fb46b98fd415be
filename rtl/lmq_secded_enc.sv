// SEC-DED (39,32) Hsiao encoder.
module lmq_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] codeword
);

  // Every data bit has a distinct column of weight three, and each check bit covers 13 or 14 data bits.
  localparam logic [223:0] CHECK_MASK = {
    32'hed522910,  // check bit 6
    32'hdaa91488,  // check bit 5
    32'hb664b244,  // check bit 4
    32'h719c4e22,  // check bit 3
    32'h0f83c1e1,  // check bit 2
    32'h007fc01f,  // check bit 1
    32'h00003fff   // check bit 0
  };

  assign codeword[31:0] = data;

  for (genvar row = 0; row < 7; row++) begin : g_check
    assign codeword[32 + row] = ^(data & CHECK_MASK[32 * row +: 32]);
  end

endmodule
