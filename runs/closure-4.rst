Closure run 4
=============

RTL 87dc19a, the floorplan of closure run 3 (bank dropped 6.48 um) and two changes that closure-3 called for:

- Clock tree (``flow/cts.tcl``): a clock gate is copied for every 50 um that its flops stretch over (it was 100 um),
  and once the tree stands the delay buffers on the latest path are taken out one at a time, nearest the sink first,
  while the spread of arrivals stays within 65 ps (record Closure run 3, section Clock tree).
- Floorplan: cells keep 4.32 um beyond the halo from the bank's left edge, over the height of both bank rows. The read
  data of the threads on the right cross the bank on M6 to the forwarding logic left of it, and in closure-3 all came
  down from M6 at the edge of the leftmost macros. The keep-out is a placement blockage made after the tap cells.
  Made before them, it cut the rows, and the 140 end caps that it put at the cut stood inside it (``DPL-0004 Placed in
  rows check failed (140)``). It stops 0.54 um short of the halo, clear of the rows' end caps.

Runs: closure-4a (the clock changes alone on closure-3's placement, ``make flow-grt``, then ``make flow-route
ROUTE_THREADS=6 DETAILED_ROUTE_ITERATIONS=5``, stopped in iteration 2) and closure-4 (both changes, ``make flow-grt``
at four threads and ``make flow-route`` at twelve).

Placement, clock tree and global route
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - closure-3
     - closure-4a
     - closure-4
   * - placed WNS at SS
     - -1.0 ps
     - (closure-3's placement)
     - +2.4 ps
   * - largest 10 um tile
     - 69.3%
     - (closure-3's placement)
     - 69.8% (x 50, y 0 um)
   * - clock gate copies
     - 42
     - 67
     - 73
   * - latest and earliest clock arrival, tree stage (placement estimate at SS)
     - 377.7 and 286.3 ps
     - 310.0 and 257.8 ps (3 delay buffers out)
     - 344.1 and 280.8 ps (6 delay buffers out)
   * - WNS after the tree's repair
     - +3.2 ps
     - +3.2 ps
     - +3.3 ps
   * - extra global-route iterations to 0 overflow
     - 6
     - 4
     - 4
   * - global-route wire
     - 698 mm
     - 695 mm
     - 706 mm
   * - WNS after the global route's repair
     - -2.8 ps
     - +0.4 ps
     - +1.1 ps

On closure-4's placement the latest arrivals are the store-data macros' clock pins of threads 0, 1, 4 and 5 (339.7 to
343.5 ps), which hang below four delay buffers at the root of the tree builder's register tree. Taking those out
would pull the earliest flops of that tree below the spread limit, so they stay. A study run on the same placement hung
each macro's buffer one level higher in the tree (on the net that drives the nearest ungated leaf buffer's parent);
fourteen delay buffers then came out and the latest arrival fell to 336.1 ps at ``drain_be[1]_reg``, earliest
279.5 ps. That change is committed after this run and is not in its route.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - closure-3
     - closure-4a (six threads)
     - closure-4
   * - 0
     - 18,363
     - 17,679
     - 18,867
   * - 1
     - 3,429
     - 3,312
     - 3,557
   * - 2
     - 3,048
     - 
     - 2,732
   * - 3
     - 200
     - 
     - 170
   * - 4
     - 65
     - 
     - 33
   * - 5
     - 55
     - 
     - 29

After iteration 5 no violation is left at the bank's left edge. Of the 29, 24 lie over the upper macros of threads 4
and 5 (x 124 to 137 um, y 34.6 to 38.8 um), most against the macro grid's VDD stack landings on M6 at y 37.04 um::

    Metal Spacing          M6    133.229   37.043  net:VDD net:net8866
    Short                  M6    133.669   37.184  net:_14022_ net:net8866
    Short                  M6    124.021   34.624  net:u_store_data.g_thread\[0\].u_bank_high.write_data\[28\] net:net6497

two more at the lower row's edge, one M7 short to VSS at (95.2, 47.8) um, and the M2 spacing at the notch corner
(102.587, 65.412) um, which names only blockages and appears in every run.

Iterations from 6 on, the ECO, the final database and sign-off of this run are not in this record.
