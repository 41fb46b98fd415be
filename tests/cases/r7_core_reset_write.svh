// A REGISTER WRITE AGAINST A CORE RESET
// A write is raised and the core reset pin falls k cycles later, k from -4 to 40. The request toggle reaches the core
// six or more cycles after the request, and the domain enters reset at most three cycles after the pin, so up to k = 6
// the toggle arrives in the three cycles before the reset or during it. Such a write must be acknowledged only after
// the core has left reset and taken its transfer, and it must be in force then. Later in the sweep the write may be
// applied before the reset and acknowledged before or during it, and the reset then clears the injection it armed. A
// write of register 4 arms a double flip, so the next store shows whether the injection is in force.
task automatic write_against_core_reset(int addr, int offset, int line);
  reg_op write;
  logic [31:0] value;
  longint raised;
  longint fall;
  store_request store;
  load_request probe;
  bit armed;
  value = addr == 4 ? 32'h0001_9183 : 32'h0000_00F7;
  write = new(1'b1, addr, value);

  // the master raises the request at the reg_clk falling edge, four core cycles after the rising one
  @(posedge reg_clk);
  raised = cycle + 4;
  reg_ops.push_back(write);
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
  if (write.raised != raised)
    case_fail($sformatf("the write was raised in cycle %0d, not in cycle %0d", write.raised, raised));
  armed = write.acked >= model.active_since;
  $display("write of register %0d, core reset pin %0d cycles after the request: acknowledged in cycle %0d, %0d after the pin, core active from %0d",
           addr, offset, write.acked, write.acked - fall, model.active_since);
  if (offset <= 6 && write.acked < model.active_since)
    case_fail($sformatf("write of register %0d reaching the core by the reset acknowledged in cycle %0d, before the core took its transfer (pin fell in cycle %0d, active from %0d)",
                        addr, write.acked, fall, model.active_since));

  if (addr == 4) begin
    fill_drain_path_from(0, line, store);
    probe = push_load(0, address(REGION_HIT, line, 0), 3);
    expect_status(probe, armed ? ERROR : DATA, $sformatf("first store after a write of register 4 acknowledged %0d cycles after the reset pin",
                                                         write.acked - fall));
    drain_chance = 100;
    wait_drained(store);
    if (store.record != null && store.record.poison != armed)
      case_fail($sformatf("first store after the arming write drained with poison %0d, expected %0d", store.record.poison,
                          armed));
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
