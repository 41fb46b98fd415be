`timescale 1ns/1ps

module lmq_sync_jitter #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst,
  input logic [WIDTH-1:0] sync_first,
  input logic [WIDTH-1:0] sync_second
);
  import lmq_tb_pkg::*;

  bit               enabled = 1'b0;
  prng              draw;
  logic [WIDTH-1:0] previous = '0;
  logic [WIDTH-1:0] late = '0;

  // Each instance seeds its own generator from the run's seed and its own path, so a run repeats and the
  // synchronizers draw apart. The seed follows the bench's rule: the test name, or +seed when it is given.
  initial begin
    string test_name;
    string path;
    int seed;
    longint unsigned mixed;
    enabled = $test$plusargs("sync_jitter");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    foreach (test_name[i]) seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    path = $sformatf("%m");
    mixed = 64'(seed);
    foreach (path[i]) mixed = mixed * 131 + 64'(path[i]);
    draw = new(mixed);
    if (enabled) begin
      sync_jitter_instances++;
      force lmq_sync.sync_out = (previous & late) | (sync_second & ~late);
    end
  end

  // LATE RESOLUTION
  // A bit whose first stage differs from the second is about to change at the output. With a chance of one half the
  // output keeps the old value for one more cycle, as if the first stage had settled the old way.
  always @(posedge clk) begin
    previous <= sync_second;
    for (int i = 0; i < WIDTH; i++) begin
      late[i] <= 1'b0;
      if (enabled && !rst && sync_first[i] != sync_second[i] && draw.below(2) == 1) begin
        late[i] <= 1'b1;
        sync_late_changes++;
      end
    end
  end

endmodule

bind lmq_sync lmq_sync_jitter #(.WIDTH(WIDTH)) u_jitter (
  .clk         (clk),
  .rst         (rst),
  .sync_first  (sync_first),
  .sync_second (sync_second)
);
