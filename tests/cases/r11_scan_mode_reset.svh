// R11: WITH SCAN_MODE HIGH THE RESET PINS ACT WITHOUT THEIR SYNCHRONIZERS
task automatic case_r11_scan_mode_reset();
  longint fall;
  logic [31:0] value;

  scan_mode_hold = 1'b1;
  step(4);
  expect_status(push_load(0, address(REGION_HIT, 3100, 0), 3), DATA, "R11 a load in scan mode");

  // Through the synchronizer ld_ready would fall in cycle 3 after the pin. Directly it falls in cycle 1; cycle 2
  // allows one register stage between the pin and the port.
  fall = cycle;
  core_reset_hold = 1'b1;
  wait_cycle(fall + 3);
  if (ready_trace[(fall + 2) % 64]) case_fail("R11 ld_ready still high two cycles after rst_n fell in scan mode");
  step(6);
  core_reset_hold = 1'b0;
  wait_active();
  expect_status(push_load(1, address(REGION_HIT, 3100, 1), 3), DATA, "R11 a load after the reset in scan mode");

  // Register domain. A read raised in the cycle the reset pin falls meets the reset at its first edge, so it is
  // never acknowledged; through the synchronizer it would be.
  write_register(0, 32'h7F);
  @(posedge reg_clk);
  reg_probe = 1'b1;
  reg_reset_hold = 1'b1;
  step(48);
  reg_reset_hold = 1'b0;
  read_register(0, value);
  if (value != 32'hFF) case_fail($sformatf("R11 register 0 reads %08h after a register reset in scan mode", value));
  write_register(0, 32'hFF);
  scan_mode_hold = 1'b0;
  step(4);
  quiesce();
endtask
