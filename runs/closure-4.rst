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
     - minutes (closure-4)
   * - 0
     - 18,363
     - 17,679
     - 18,867
     - 16
   * - 1
     - 3,429
     - 3,312
     - 3,557
     - 16
   * - 2
     - 3,048
     - stopped
     - 2,732
     - 13
   * - 3
     - 200
     - 
     - 170
     - 7
   * - 4
     - 65
     - 
     - 33
     - 2
   * - 5
     - 55
     - 
     - 29
     - 3
   * - 6
     - stopped
     - 
     - 29
     - 3
   * - 7
     - 
     - 
     - 1
     - 11
   * - 8
     - 
     - 
     - 1
     - 1
   * - 9
     - 
     - 
     - 0
     - 1

The route of closure-4 ended without violation after iteration 9, in 73 minutes at twelve threads (``make flow-route``,
90 minutes with the global route). After iteration 5 no violation was left at the bank's left edge. Of the 29, 24 lie over the upper macros of threads 4
and 5 (x 124 to 137 um, y 34.6 to 38.8 um), most against the macro grid's VDD stack landings on M6 at y 37.04 um::

    Metal Spacing          M6    133.229   37.043  net:VDD net:net8866
    Short                  M6    133.669   37.184  net:_14022_ net:net8866
    Short                  M6    124.021   34.624  net:u_store_data.g_thread\[0\].u_bank_high.write_data\[28\] net:net6497

two more at the lower row's edge, one M7 short to VSS at (95.2, 47.8) um, and the M2 spacing at the notch corner
(102.587, 65.412) um, which names only blockages and had stayed to the end of every earlier route. Iteration 7 left
one, an M6 spacing to a VDD landing at (133.23, 37.04) um, and iteration 9 none.

Timing ECO and final database
-----------------------------

``make flow-final`` at commit b3cd4b7's flow files in a checkout of their own (``FLOW_FINAL_FROM = eco``): the
routed wires extracted in a session of their own, the ECO, and the final database, GDS and timing views, 42 minutes.
On the extracted wires of the clean route the ECO read what the final stage of the route alone would have read::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -56.395 |     -569.8 |     -464.1 |     61 |
     128* |       0 |      54 |        0 |      0 |    13 |    +0.0% |   10.074 |        0.0 |        0.0 |     61 |
            0 |       0 |       0 |            0 |    +0.0% |  -8.805 | -27.904 | (hold)
        final |       0 |      43 |            0 |    +0.0% |   5.016 |   0.000 |

54 resized cells, 13 pin swaps, 43 hold buffers and 8 buffers on 6 nets over the slew limit. It routed 241 nets again,
and its detailed route went from 1,599 violations after iteration 0 to none after iteration 6.

.. list-table::
   :header-rows: 1

   * - figure at SS, extracted wires
     - routed (``5_3_routed``)
     - after the ECO (``6_final``)
   * - setup WNS
     - -56.4 ps (61 endpoints, miss entries' gate enables from the CAM's line matches)
     - -14.3 ps (4 endpoints, ``fill_last_reg`` into the drain's fetch gate; read address -8.6 ps)
   * - hold, worst of the report
     - -8.8 ps (merge-list write data)
     - +5.0 ps
   * - pins over the slew limit
     - 21
     - 0
   * - SLVT share
     - 14.6%
     - 14.41% (``make check-cells``)

The repair reached +10.1 ps, and the nets that it touched came back 24 ps worse once they were routed and extracted:
the 10 ps margin of the ECO (from closure-2's -2.1 ps) is not enough for a route where the ECO moves more cells. A
second pass of the ECO, or its repair on the global route's wires of the touched nets before they are routed, is the
next step.

Sign-off and own checks
-----------------------

``signoff run signoff/lmq.toml -j 8 --record`` on that final database and GDS (run signoff closure-4, 33 minutes), and
``make views-database`` and ``make checks`` on it (run checks closure-4). Sign-off passed 23 checks and ended in
``SIGNOFF FAIL`` only because the pending rows of routing, LVS, clocks and electrical no longer had a miss under them
(``nothing fails under the pending row lmq:routing: remove the row``); those rows are removed, and slack stays open::

    fail setup/func/SS: -0.014266 ns (at least 0), fill_last_reg/QN to u_drain.u_fetch_gate.u_icg/ENA; 5 of 20781 endpoints miss
    fail hold/shift/SS: -0.041206 ns (at least 0), scan_in[1] to u_drain.skid_data[30]_reg/SI; 2 of 20756 endpoints miss


.. list-table::
   :header-rows: 1

   * - check
     - closure-2
     - closure-4
   * - routing
     - 89 router violations
     - pass (0 router violations)
   * - LVS
     - 19 shorts
     - pass
   * - setup, SS, func
     - -102.9 ps, 58 endpoints
     - -14.3 ps, 5 endpoints
   * - hold
     - -7 ps at FF in func, -15 ps in shift
     - met in func; -41 ps in shift at SS (-36 TT, -33 FF) from ``scan_in[1]``, 2 endpoints
   * - slew, capacitance, fanout
     - 24 pins over at SS
     - pass
   * - clock-pin slew at TT
     - 62.7 ps on 4 pins
     - pass
   * - static IR drop (VDD, VSS)
     - 1.46%, 1.57%
     - 1.25%, 1.43%
   * - DRC
     - pass
     - pass
   * - ``check_clock``
     - insertion 351.4 ps, skew 75.6 ps
     - insertion 361.2 ps, skew 77.0 ps
   * - ``check_rules``
     - 751 trunk shapes
     - 799 trunk shapes (padding 0, reserved tracks 0)
   * - ``check_scan``, ``check_reset_x``, ``check_cells``, ``check_views``
     - pass (views not yet checked)
     - pass

The hold miss in shift is a scan input into one flop of the drain's skid buffer. The ECO repairs hold under the
functional constraints, where the scan inputs are timed with the scan controls left free, and sign-off's shift mode
holds them high. Why the functional view of that path met hold while shift mode misses it was not found. A hold pass
of the ECO under the shift constraints is the next step. The insertion delay is 10 ps worse than closure-2's,
because on this placement the macros' clock pins were the latest (record section above); the change that hangs their
buffers one level higher is committed after this run and has not been routed.
