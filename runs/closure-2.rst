Closure run 2: the drain read of the CAM by thread and by group
================================================================

Closure run 1 left the detailed router thousands of violations inside the CAM's columns, and traced them to the
drain read multiplexer: synthesis built its 96-way one-hot AND-OR from cells that paired entries from anywhere in
the CAM, so with the entries held in their designed columns its wires crossed the whole left side (record Closure
run 1). This run changes the structure of that multiplexer in the RTL, with that record as the reason, and nothing
else. The function is unchanged, and the bench and mutants pass on both RTL commits below (`make test`).

Runs ``closure-2a-*`` are the flow of RTL 854f0df and runs ``closure-2-*`` the flow of RTL 87dc19a, both by
``make flow-grt`` in ``build/flow/main`` at ten threads, and ``make flow-route`` at thirteen threads for run
closure-2. The wire lengths come from ``scripts/wire_length.tcl`` on the placed databases, which adds up the
half-perimeter of every signal net's cell origins.

.. figure:: closure-2-place.png

   Run closure-2-place, drawn by ``flow/unit_image.tcl``. Each thread's band holds its entries and its share of the
   drain read, thread 0 at the bottom.

First change: one read per thread
---------------------------------

RTL 854f0df picks within each thread first (``lmq_store_read``, twelve entries) and ORs the eight threads'
results, which are zero but for the drain's thread. Synthesis maps each thread's read on its own and flattens it
afterwards (``SYNTH_KEEP_MODULES``), so that its cells can pair entries of one band only. It gave 55,716 cells
(9,014 um2 after the second change, 8,997 um2 here, against 8,885 um2 in closure run 1) and 363 cells per thread's
read.

The wire fell by a fifth, and the flop outputs of the entries by half. But the global route ended after its 50
extra iterations with overflow in one column of global-routing cells in the middle of the CAM::

    M2              444350        244865           55.11%             1 /  0 / 13
    M4              477811        233835           48.94%             2 /  0 / 52
    M6              429709        191436           44.55%             2 /  0 / 33
    Total          2864251       1175396           41.04%             5 /  0 / 98
    [INFO GRT-0018] Total wirelength: 803180 um
    [ERROR GRT-0116] Global routing finished with congestion.

All 94 congested cells of ``5_1_congestion.rpt`` lie at x 33.63 to 34.20 um, over the whole height, all of them
horizontal, and the nets named there are entry flop outputs, read selects and cells of the reads. That column holds
an M5 strap pair with its stacks down to the rails in every row. We counted the signal nets whose cells lie on both
sides of a vertical line through the CAM:

.. list-table::
   :header-rows: 1

   * - line
     - closure run 1
     - closure-2a
     - closure-2
   * - x = 20 um
     - 3,853
     - 4,000
     - 3,005
   * - x = 34 um
     - 4,487
     - 4,840
     - 3,701
   * - x = 45 um
     - 4,516
     - 3,920
     - 3,317

The placer had gathered the read cells between x 10 and 35 um (1,923 of 2,520 on the clock-tree database), so the
outputs of the five entries right of the strap crossed it towards them, and the line at 34 um carried more nets
than any line of closure run 1. No number of iterations moves a net off a line that it must cross.

Second change: groups of four adjacent entries, chained
-------------------------------------------------------

RTL 87dc19a reads each thread's entries in three groups of four adjacent ones (``lmq_store_read`` now takes four
entries and the result of the group on its left). Each group is mapped on its own, so its cells pair entries of
four columns (18 um), and only the 45-bit result of a group runs on to the next, towards the last entry and the
drain logic on the right. Synthesis gave 56,000 cells (51,628 without buffers and ties).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - closure run 1 (RTL 6ae347c)
     - closure-2a (RTL 854f0df)
     - closure-2 (RTL 87dc19a)
   * - synthesis
     - cells; area
     - 52,227; 8,885 um2
     - 55,716; 8,997 um2
     - 56,000; 9,014 um2
   * - detailed placement
     - cells, utilization; WNS at SS
     - 54,536, 57.5%; +1.7 ps
     - 56,680, 57.3%; +2.1 ps
     - 56,679, 57.3%; +9.2 ps
   * - detailed placement
     - largest 10 um tile
     - 70.5%
     - 72.2% (x 50, y 0)
     - 67.7% (x 0, y 80)
   * - detailed placement
     - wire (half-perimeter); of it, entry flop outputs
     - 695.5 mm; 117.8 mm
     - 552.3 mm; 55.2 mm
     - 510.6 mm; 30.6 mm
   * - clock tree and repair
     - utilization; WNS; largest tile
     - 60.5%; +0.7 ps; 83.3%
     - 60.1%; +5.4 ps; 81.0%
     - 60.1%; +3.7 ps; 78.6% (x 50, y 0)
   * - global route
     - extra iterations, overflow; wirelength
     - 14, 0; 977 mm
     - 50, 98; 803 mm
     - 9, 0; 715 mm
   * - global route and repair
     - WNS, TNS; hold
     - -46.8 ps, -290.1 ps; -1.3 ps
     - not reached
     - -17.5 ps, -17.5 ps; -2.2 ps
   * - global route and repair
     - clock insertion, skew (``make check-clock``, wires estimated from placement)
     - 426.7 ps, 110.7 ps
     - not reached
     - 334.1 ps, 63.7 ps

The largest tile after placement is now outside the CAM, at the left edge of the CAM's upper half (67.7%), and
the largest after the tree is the fill and miss-port corner at the bottom edge, as in closure run 1. The global
route of run closure-2 ends without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              444469        242494           54.56%             0 /  0 /  0
    M3              616825        289520           46.94%             0 /  0 /  0
    M4              477811        205230           42.95%             0 /  0 /  0
    M5              466822        105855           22.68%             0 /  0 /  0
    M6              429709        168801           39.28%             0 /  0 /  0
    M7              428734         22902            5.34%             0 /  0 /  0
    Total          2864370       1034802           36.13%             0 /  0 /  0

After the global route's repair, one path misses (``reports/5_1_repaired.families.rpt``)::

     worst_ps  paths  pins  start                                              end
        -17.5      1    52  u_lookup.same_line_one_ahead_3_reg                 u_miss_table.g_entry[*].u_entry_gate.u_icg

The drain pick, the worst path of closure run 1 at -46.8 ps, no longer appears among the failing families. The
worst hold path is a scan input in the CAM at -2.2 ps, which the ECO stage repairs.

Detailed route
--------------

The route runs without a cap at thirteen threads. Its count after each iteration, against closure run 1 at twelve
threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - closure run 1
     - closure-2
     - minutes (closure-2)
   * - 0
     - 71,788
     - 25,340
     - 11
   * - 1
     - 36,900
     - 4,748
     - 11
   * - 2
     - 38,005
     - 3,659
     - 8
   * - 3
     - 16,301
     - 528
     - 7
   * - 4
     - 11,526
     - 393
     - 5
   * - 5
     - 9,158
     - 328
     - 5
   * - 6
     - 7,682
     - 299
     - 5
   * - 7
     - 6,959
     - 246
     - 4
   * - 8
     - 5,770
     - 236
     - 5
   * - 9
     - 4,899
     - 204
     - 10
   * - 10
     - 3,333
     - 165
     - 8
   * - 11
     - not reached
     - 89
     - 7
   * - 12 (guide tiles)
     - not reached
     - 77
     - 22
   * - 13 (guide tiles, stopped at half)
     - not reached
     - 74
     - 22 and more

From iteration 4 on the CAM has no violation left. Violations per 20 um tile after iteration 1 and after
iteration 12 (x to the right, y upward, lower-left corner of each tile)::

    after iteration 1                                     after iteration 12
     120     9    7    1   10   14    0    0    0    0    0    0     0    0    0    0    0    0    0 ...
     100    92  107   76   33   26    0    0    0    0    0    0     0    0    0    0    0    0    0
      80    37   99   68   37   56    1    0    0    0    0    0     0    0    0    0    0    0    0
      60   103  198  175   46   70  143   24   10    4    3    0     0    0    0    0    0    2    0
      40   128  168  267   54   89  397  173   97   42   25    1     0    0    0    0    0   42   29
      20   116  234  241  136   75  121  115   91   23   24    0     0    0    0    0    0    3    1
       0    62   81   33   53  113   67   97  130   38    8    0     0    0    0    0    0    0    0
             0   20   40   60   80  100  120  140  160  180  200     0   20   40   60   80  100  120

The 77 left after iteration 12 lie in the channel between the low and high macro of thread 4 in the upper bank row
(x 108.9 to 126.6 um, y 38.4 to 46.7 um), 33 of them M6 shorts between signal nets, 14 M6 spacing to the VDD
landings of the macro grid's stacks at y 43.3 um, and a few M4 and M5 ones at the macro pins::

    Short                  M6    114.853   42.368 net:net9704 net:net6294
    Metal Spacing          M6    110.189   43.296 net:VDD net:net7070
    Short                  M4    114.997   42.672 net:net7444 inst:u_store_data.g_thread\[4\].u_bank_low.u_sram
    Short                  M6    124.597   44.544 net:net6473 net:u_store_data.g_thread\[5\].read_address\[1\]

Each macro of a pair faces the other across a channel of 8.7 um (x 115.1 to 123.8 um), with 152 pins on each
facing edge, and the macro grid's four M5 strap pairs, with their stacks to M8 at y 43.3 um, stand over the whole
6.1 um width of each macro. Signal wires that reach the pins over the macros on M6 therefore meet the stacks' M6
landings beside the pins. The lower bank row, with the same arrangement, has four violations left. One further violation,
M2 spacing between two blockages at the notch corner (102.59, 64.60), names no net.

In iterations 12 and 13 the router spent 22 minutes on one tile each time (the count stood still from 10% to 20% of
the iteration) and took off 12 and 3 violations. We stopped the route in iteration 13 after 2 hours 12 minutes,
because at that rate it would not end within the session, and took the same global route through a route capped at
iteration 11 (``make flow-route DETAILED_ROUTE_ITERATIONS=11``, thirteen threads, run closure-2-route11), so that the
rest of the flow and the sign-off run could read this netlist and grid. The committed setting stays uncapped.

The next step is the bank's pin channels, not the CAM: 8.64 um (``channel`` in ``flow/lmq/floorplan.tcl``) for the
304 pins of a macro pair with their buffers, under M6 that the macro grid's stack landings cut at the M8 strap over
each macro. A wider channel, or M8 straps placed off the rows where the pins escape, are the two candidates, to be
judged at the global route's congestion map of the channels before another route.

Capped route and final database
-------------------------------

Run closure-2-route11 repeated the uncapped route's counts exactly through iteration 11 (25,340 to 89) in 92
minutes, and ``make flow-final FLOW_FINAL_FROM=route DETAILED_ROUTE_ITERATIONS=11`` took it to the final database
(run closure-2-final). Its 89 violations stand where the 77 above stand. The final stage had failed first, because
the tiles report of ``flow/report.tcl`` reads the padded cells that ``flow/padding.tcl`` lists and the final stage
did not load that file; it does now.

The flow's own timing on the extracted wires at SS (``reports/6_final.families.rpt``)::

     worst_ps  paths  pins  start                                              end
       -102.9      6    46  miss_thread[*]_reg                                 u_miss_table.g_entry[*].u_entry_gate.u_icg
        -35.4     14    78  lookup_address[*]_reg                              u_store_data.g_thread[*].u_bank_low.u_sram/raddr_in[*]
        -34.8     15    78  lookup_address[*]_reg                              u_store_data.g_thread[*].u_bank_high.u_sram/raddr_in[*]
        -23.8      8    52  miss_thread[*]_reg                                 u_store_cam.g_thread[*].g_entry[*].busy_reg

61 endpoints fail (TNS -1,183 ps) and 24 pins exceed the slew limit, the worst a scan input at 413 ps. The worst
path starts at a flop of one drive (SDFHx1) that drives 19 fF with a slew of 242 ps, and ends in an AND3x1 that
drives the clock gate's enable with a slew of 207 ps, so most of its miss is drive strength that the timing ECO
would repair; that stage was not run, because the route is not clean. The match stage into the store-data read
address, the worst path of the third pass at -182 ps, is at -35.4 ps: 71 ps of clock-to-output, 278 ps through
four buffers that carry the load address to the comparators, 157 ps of comparator, and 673 ps of youngest-older
select and read-address logic to the macro pin (arrival 1,491.8 ps, ``report_checks`` on the final database with
its SPEF). Its wire length was not measured. Hold is met at SS after the tree's and the global route's repairs
(worst +13.0 ps, ``reports/6_final.hold.rpt``).

The trunk stage (``make flow-trunks``, two threads, 63 minutes, run closure-2-trunks) routed this run's 820 trunk
nets alone and left 293 router violations against its own blockages and the grid. The rule check on its database
passes (``clock_trunk_violations 0``, padding and reserved tracks 0). The route above did not start from it.

Sign-off
--------

``signoff run signoff/lmq.toml`` on run closure-2-final (and again with ``--record``, run signoff closure-2) and
``make checks`` on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - third pass
     - closure-2
   * - routing
     - 34,702 rule items over 36 rules
     - 89 router violations, 16 of 20 items fail, one pin channel
   * - lvs
     - 507 shorts
     - 19 shorts
   * - drc
     - 3,305 in 19 rules
     - none (55 of 273 windows)
   * - ir
     - 12.3% VDD, 12.7% VSS (kit macro power)
     - 1.46% VDD, 1.57% VSS (kit macro power)
   * - slack, setup at SS
     - -182 ps, 205 endpoints
     - -103 ps, 58 endpoints
   * - slack, hold
     - -16 ps at FF
     - -7 ps at FF in func, -15 ps in shift
   * - electrical, slew pins at SS
     - 236
     - 24
   * - clocks, clock-pin slew at TT
     - 69.3 ps, 13 pins
     - 62.7 ps, 4 pins
   * - check_clock, insertion and skew (extracted)
     - 387.4 ps, 102.6 ps
     - 351.4 ps, 75.6 ps
   * - check_rules, trunk shapes on M1 to M4
     - 1,580
     - 751
   * - checks passing
     - 21
     - 23 (with ``--record``; record not judged in that run)

The IR drop with the grid over each macro matches the project's estimate on the placed block (1.23% and 1.20%,
record Power grid over the macros) within 0.4 points. The drop on the third pass's grid came from the macros, and
with a grid over each macro it is gone from the list of misses. The figures of ``runs/signoff.csv`` were recorded
again from this run, because the netlist and the route changed.
