// R7: A REGISTER-DOMAIN RESET ALONE IN MID-TRAFFIC
task automatic case_r7_register_reset_alone();
  reg_op first;
  reg_op pending;
  logic [31:0] value;

  write_register(0, 32'h3C);
  write_register(2, 2);
  stress_traffic_on();
  step(300);

  // A write in progress when the reset arrives is dropped without an acknowledge. The core may or may not have
  // applied it, and the reset values replace it either way.
  pending = new(1'b1, 1, 32'd3);
  reg_ops.push_back(pending);
  while (reg_state != 1) @(posedge reg_clk);
  reg_reset_hold = 1'b1;
  step(48);
  if (pending.done && !pending.dropped) $display("R7 the write was acknowledged before the reset took effect");

  // a read waits for the first register cycle after the reset
  first = new(1'b0, 0, '0);
  reg_ops.push_back(first);
  reg_reset_hold = 1'b0;
  while (!first.done) @(posedge reg_clk);
  if (first.dropped || first.rdata != 32'hFF) case_fail($sformatf("R7 register 0 reads %08h after its reset", first.rdata));
  read_register(2, value);
  if (value != 32'd1) case_fail($sformatf("R7 register 2 reads %08h after its reset", value));
  read_register(1, value);
  if (value != 32'd8) case_fail($sformatf("R7 register 1 reads %08h after its reset", value));

  // After the next write the core certainly uses the reset values. Until then loads and stores may see either.
  write_register(1, 8);
  step(400);
  quiesce();
endtask
