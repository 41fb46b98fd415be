// THREADS AT OR ABOVE THE WATERMARK DRAIN FIRST
// With the watermark at four and drain_ready low, one thread buffers ten stores. Another thread commits one store
// in the cycle drain_ready rises. The backlog must drain ahead of that store until it is below the watermark or the
// store has lost eight cycles. The model judges each presentation where the order is certain at the port.
task automatic watermark_pair(int above, int below, int line);
  store_request backlog [$];
  store_request late;
  int ahead;
  int judged;
  drain_chance = 0;
  for (int i = 0; i < 10; i++)
    backlog.push_back(push_store(above, address(REGION_HIT, line, i % 8), 8'hFF, rng.word()));
  wait_queues();
  step(6);

  judged = model.watermark_judged;
  late = push_store(below, address(REGION_HIT, line + 1, 0), 8'hFF, rng.word());
  wait_accepted(late);
  drain_chance = 100;
  wait_drained(late);
  foreach (backlog[i]) wait_drained(backlog[i]);

  ahead = 0;
  foreach (backlog[i])
    if (backlog[i].record != null)
      if (backlog[i].record.first_presented < late.record.first_presented) ahead++;
  $display("watermark: thread %0d's store presented after %0d of thread %0d's ten", below, ahead, above);
  if (ahead < 6)
    case_fail($sformatf("thread %0d's store went ahead of thread %0d's backlog after %0d of its ten stores", below,
                        above, ahead));
  if (model.watermark_judged == judged) case_fail("no presentation of the watermark case was judged");
  quiesce();
endtask

task automatic case_drain_watermark_priority();
  write_register(1, 4);
  watermark_pair(2, 5, 7700);
  watermark_pair(5, 2, 7702);
  watermark_pair(0, 7, 7704);
  watermark_pair(7, 0, 7706);
  write_register(1, 8);
endtask
