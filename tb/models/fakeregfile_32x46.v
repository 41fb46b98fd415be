module fakeregfile_32x46 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg  [45:0] rdata_out;
  input       [4:0]  raddr_in;
  input              ren_in;
  input       [45:0] wdata_in;
  input       [4:0]  waddr_in;
  input              wen_in;
  input       [45:0] wmask_in;
  input              rclk;
  input              wclk;

  reg [45:0] memory [0:31];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
  end

  // The read takes the word as it was before a write on the same edge, and holds while ren_in is low.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
