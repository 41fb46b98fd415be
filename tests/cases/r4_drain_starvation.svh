// R4: A THREAD BELOW THE WATERMARK WITH ONE STORE THAT A REPLAYING LOAD WAITS FOR
task automatic case_r4_drain_starvation();
  store_request blocker;
  load_request attempt;
  logic [39:0] target;
  int replays;

  // Thread 0 commits in every cycle. A short drain stall gives it a backlog, so it always has a ready store and
  // stays above watermark 2.
  write_register(1, 2);
  store_generator = GEN_THREAD0;
  drain_chance = 0;
  step(12);
  drain_chance = 100;
  step(4);
  target = address(REGION_CASE, 400, 0);
  blocker = push_store(1, target, 8'h0F, 64'hCAFE_F00D_0BAD_BEEF);
  wait_accepted(blocker);

  // The load covers more than the store and misses L1, so it replays until the store drains (rule 2c). It is
  // reissued two cycles after each answer, so an attempt starts every six cycles. The store is ready two cycles after
  // its commit and picked within 15 more, so it is on the port by about cycle 19 and every attempt from cycle 25 on
  // finds it gone: four replays, and a fifth for the read ahead of the port.
  replays = 0;
  forever begin
    attempt = push_load(1, target, 3);
    wait_resolved(attempt);
    if (!attempt.resolved() || attempt.record.status != REPLAY) break;
    replays++;
    if (replays > 5) begin
      case_fail($sformatf("R4 load of thread 1 replayed %0d times behind its own store; the store drained in cycle %0d",
                          replays, blocker.record.drained));
      break;
    end
    step(2);
  end
  $display("R4: %0d replays, store drained %0d cycles after its commit", replays,
           blocker.record.drained - blocker.record.accepted);
  if (attempt.resolved() && attempt.record.status == MISS) wait_written_back(attempt);
  store_generator = GEN_OFF;
  quiesce();
  write_register(1, 8);
endtask
