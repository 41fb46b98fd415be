// AN ARMED INJECTION AGAINST A REGISTER RESET ALONE
// With every thread disabled no store can use the injection, so it stays armed in the core until the register
// domain is reset. The full transfer after the reset disarms it, as a write of register 4's reset value would:
// register 4 reads zero, and the first store after the reset forwards DATA and drains without poison.
task automatic case_r7_register_reset_injection();
  store_request store;
  load_request probe;
  longint deadline;
  write_register(0, 32'h00);
  inject(3, 1, 17, 1);
  step(250);
  check_register(4, 32'h0001_9183, "injection armed before the register reset");

  reg_reset_hold = 1'b1;
  step(48);
  reg_reset_hold = 1'b0;
  deadline = cycle + 2000;
  while (model.reg_transfer != 0 && cycle < deadline) @(posedge clk);
  step(250);
  check_register(4, 32'd0, "register 4 after the register reset");
  check_register(0, 32'hFF, "register 0 after the register reset");

  // The first store after the reset waits on the drain port while its load forwards, so the drain cannot take the read.
  fill_drain_path_from(1, 5300, store);
  probe = push_load(1, address(REGION_HIT, 5300, 0), 3);
  expect_status(probe, DATA, "load of the first store after the register reset");
  drain_chance = 100;
  wait_drained(store);
  if (store.record != null && store.record.poison) case_fail("the first store after the register reset drained poisoned");
  quiesce();
endtask
