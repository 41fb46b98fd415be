// A REGISTER RESET AT EITHER VALUE OF THE REQUEST TOGGLE
// A thread is disabled by the last write before a register reset, after one write, after two and after one again,
// so the reset meets the request toggle at both values whatever came before. Its loads are presented in every cycle
// through the reset, and one of its stores waits. The core keeps the old enables until the full transfer after the
// reset, so every load taken before it is answered REPLAY and the store is not accepted before it.
task automatic register_reset_with_writes(int writes, int thread, int line);
  load_request loads [$];
  store_request store;
  longint start;
  longint deadline;
  int ahead_of_transfer;
  if (writes > 1) write_register(1, 6);
  write_register(0, 32'hFF & ~(32'd1 << thread));
  step(16);

  start = cycle + 2;
  for (int i = 0; i < 120; i++) loads.push_back(push_load(thread, address(REGION_HIT, line, i % 8), 3, start + i));
  store = push_store(thread, address(REGION_HIT, line + 1, 0), 8'hFF, rng.word(), start);
  step(8);
  reg_reset_hold = 1'b1;
  step(48);
  reg_reset_hold = 1'b0;
  deadline = cycle + 2000;
  while ((model.reg_transfer != 0 || model.reg_transfer_at < start) && cycle < deadline) @(posedge clk);
  if (model.reg_transfer != 0) case_fail("no full transfer after the register reset");
  wait_queues();
  foreach (loads[i]) wait_resolved(loads[i]);

  ahead_of_transfer = 0;
  foreach (loads[i]) begin
    if (!loads[i].resolved()) continue;
    if (loads[i].record.accepted < model.reg_transfer_at) begin
      ahead_of_transfer++;
      if (loads[i].record.status != REPLAY)
        case_fail($sformatf("after %0d writes: %s answered %s before the transfer, thread %0d disabled", writes,
                            loads[i].record.describe(), status_name(loads[i].record.status), thread));
    end else if (loads[i].record.status != DATA) begin
      case_fail($sformatf("after %0d writes: %s answered %s after the transfer", writes, loads[i].record.describe(),
                          status_name(loads[i].record.status)));
    end
  end
  if (store.record != null && store.record.accepted < model.reg_transfer_at)
    case_fail($sformatf("after %0d writes: %s accepted in cycle %0d, before the transfer in cycle %0d", writes,
                        store.record.describe(), store.record.accepted, model.reg_transfer_at));
  $display("register reset after %0d writes: %0d loads of disabled thread %0d before the transfer in cycle %0d", writes,
           ahead_of_transfer, thread, model.reg_transfer_at);
  quiesce();
endtask

task automatic case_r7_register_reset_toggle();
  register_reset_with_writes(1, 3, 5100);
  register_reset_with_writes(2, 3, 5110);
  register_reset_with_writes(1, 6, 5120);
endtask
