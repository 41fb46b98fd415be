// A REGISTER WRITE HELD THROUGH A REGISTER RESET
// The master keeps a write of register 0 raised while the register domain is reset. The write is served after the
// reset as a new request: it is acknowledged, register 0 reads the written value, the others their reset values, and
// thread 7 stays disabled. A write that the master withdraws is not acknowledged (R7).
task automatic case_r7_register_request_held();
  reg_op held;
  write_register(1, 5);
  held = new(1'b1, 0, 32'h7F);
  reg_hold_through_reset = 1'b1;
  reg_ops.push_back(held);
  while (reg_state != 1) @(posedge reg_clk);
  reg_reset_hold = 1'b1;
  step(48);
  reg_reset_hold = 1'b0;
  while (!held.done) @(posedge reg_clk);
  reg_hold_through_reset = 1'b0;
  if (held.dropped) case_fail("the write held through the register reset was never acknowledged");
  check_register(0, 32'h7F, "register 0 after a write held through the reset");
  check_register(1, 32'd8, "register 1 after a write held through the reset");
  step(20);
  expect_status(push_load(7, address(REGION_HIT, 5500, 0), 3), REPLAY, "thread 7 after the held write");
  expect_status(push_load(6, address(REGION_HIT, 5500, 0), 3), DATA, "thread 6 after the held write");
  write_register(0, 32'hFF);
  quiesce();
endtask
