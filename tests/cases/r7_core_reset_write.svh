// A REGISTER WRITE AGAINST A CORE RESET
// A write is raised and the core reset pin falls k cycles later, k from -4 to 40. The request toggle reaches the core
// about six cycles after the request and the domain enters reset two cycles after the pin, so the sweep moves the
// toggle's arrival from inside the reset to more than three reg_clk cycles ahead of it. The model fails a write
// acknowledged while the core is in reset or waits for its transfer. A write of register 4 that arms a double flip
// and is acknowledged after the reset is in force, so the next store drains poisoned and its load gets ERROR. One
// acknowledged before the reset pin fell was cleared by the reset. A write of register 0 is in force either way.
task automatic write_against_core_reset(int addr, int offset, int line);
  reg_op write;
  logic [31:0] value;
  longint raised;
  longint fall;
  store_request store;
  load_request probe;
  longint at;
  bit armed;
  value = addr == 4 ? 32'h0001_9183 : 32'h0000_00F7;
  write = new(1'b1, addr, value);
  reg_ops.push_back(write);
  while (reg_state != 1) @(posedge clk);
  raised = cycle;
  wait_cycle(raised + offset);
  fall = cycle;
  core_reset_hold = 1'b1;
  step(10);
  core_reset_hold = 1'b0;
  wait_active();
  while (!write.done) @(posedge reg_clk);
  step(4);

  if (write.dropped) begin
    case_fail($sformatf("write of register %0d raised %0d cycles before the core reset pin fell was dropped", addr,
                        offset));
    return;
  end
  armed = write.acked >= fall + 3;
  $display("write of register %0d, core reset pin %0d cycles after the request: acknowledged in cycle %0d, %0d after the pin, core active from %0d",
           addr, offset, write.acked, write.acked - fall, model.active_since);
  if (write.acked >= fall + 3 && write.acked < model.active_since)
    case_fail($sformatf("write of register %0d acknowledged in cycle %0d, while the core was in reset (pin fell in cycle %0d, active from %0d)",
                        addr, write.acked, fall, model.active_since));

  at = cycle + 2;
  if (addr == 4) begin
    store = push_store(0, address(REGION_HIT, line, 0), 8'hFF, rng.word(), at);
    probe = push_load(0, address(REGION_HIT, line, 0), 3, at + 1);
    expect_status(probe, armed ? ERROR : DATA, $sformatf("store after a write of register 4 acknowledged %0d cycles after the reset pin",
                                                         write.acked - fall));
    wait_drained(store);
    if (store.record != null && store.record.poison != armed)
      case_fail($sformatf("store after the arming write drained with poison %0d, expected %0d", store.record.poison, armed));
    write_register(4, 32'd0);
  end else begin
    expect_status(push_load(3, address(REGION_HIT, line, 0), 3), REPLAY, "thread 3 after a write of 0xF7 against a core reset");
    write_register(0, 32'hFF);
  end
  quiesce();
endtask

task automatic case_r7_core_reset_write();
  for (int offset = -4; offset <= 40; offset++) write_against_core_reset(4, offset, 5400 + offset + 4);
  for (int offset = -4; offset <= 40; offset += 3) write_against_core_reset(0, offset, 5450 + offset + 4);
endtask
