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

`ifndef SYNTHESIS
  // RESOLUTION JITTER
  // Simulation only. With +sync_jitter each change of the input reaches the output one cycle late at random, as if
  // the first stage had settled the old way, and each instance draws for itself.
  bit               jitter;
  logic [WIDTH-1:0] sync_late;
  logic [WIDTH-1:0] late;

  initial jitter = $test$plusargs("sync_jitter");

  always @(posedge clk) begin
    sync_late <= sync_second;
    for (int index = 0; index < WIDTH; index++)
      late[index] <= jitter && !rst && sync_first[index] != sync_second[index] && $urandom_range(1) == 1;
  end

  assign sync_out = (sync_late & late) | (sync_second & ~late);
`else
  assign sync_out = sync_second;
`endif

endmodule
