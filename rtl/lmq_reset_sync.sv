// Reset synchronizer for one clock domain, bypassed in scan mode.
module lmq_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic reset
);

  logic sync_first_n;
  logic sync_second_n;

  // The chain carries the active-low pin as it is, so the first stage sees the raw pin and no gate in front of it.
  always_ff @(posedge clk) begin
    sync_first_n <= reset_pin_n;
    sync_second_n <= sync_first_n;
  end

  assign reset = scan_mode ? ~reset_pin_n : ~sync_second_n;

endmodule
