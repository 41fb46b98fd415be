// Two-flop synchronizer, one chain per bit.
module lmq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_first <= '0;
      sync_second <= '0;
    end else begin
      sync_first <= async_in;
      sync_second <= sync_first;
    end
  end

  assign sync_out = sync_second;

endmodule
