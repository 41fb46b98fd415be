Closure run 1: the reviewed RTL with the designed CAM and the macro grid
========================================================================

This run starts the closure of the block. It takes the RTL changes of the review of the as-built drain pipeline and
register crossing (D1 to D4 in the design review table, RTL of commit 6ae347c, one synthesis for the whole closure),
the designed CAM placement (record Designed placement of the store CAM), the grid over the macros (record Power grid
over the macros) and the detailed route without its two-iteration cap. Runs ``closure-1-*`` are ``make flow-place``,
``make flow-grt`` and ``make flow-route`` in ``build/flow/main`` (six, eight and twelve threads), and their figures
stand in the run table.

.. figure:: closure-1-cts.png

   Run closure-1-cts, drawn by ``flow/unit_image.tcl``. Each thread's twelve entry columns form one band of the CAM
   on the left, thread 0 at the bottom.

Synthesis
---------

The four RTL changes add four flops to ``lmq_regs`` and a second choice to the drain arbiter. Synthesis gives 52,227
cells (47,714 without buffers and ties), 559 more than RTL 9a765f2 with the same script, nearly all of them buffers
and gates that ABC placed differently.

Placement, clock tree and global route
--------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - third pass (RTL 9a765f2)
     - closure-1
   * - detailed placement
     - cells, utilization
     - 52,009, 55.4%
     - 54,536, 57.5%
   * - detailed placement
     - WNS at SS; largest 10 um tile
     - +1.9 ps; 70.1%
     - +1.7 ps; 70.5% (x 0, y 100)
   * - clock tree and repair
     - cells, utilization; WNS
     - 54,870, 58.1%; +3.1 ps
     - 57,842, 60.5%; +0.7 ps
   * - clock tree and repair
     - largest 10 um tile
     - 75.9%
     - 83.3% (x 0, y 0, the fill and miss port corner)
   * - global route
     - extra iterations, overflow; wirelength
     - 12, 0; 796 mm
     - 14, 0; 977 mm
   * - global route and repair
     - WNS, TNS, endpoints
     - -38.6 ps, -352.5 ps
     - -46.8 ps, -290.1 ps, 25
   * - global route and repair
     - clock insertion, skew (``make check-clock``, wires estimated from placement)
     - 348.7 ps, 66.1 ps (after the tree)
     - 426.7 ps, 110.7 ps

The floorplan check passes on the placed database (utilization 57.5%, padding, reserved tracks, pins, macros, 16
chains). The global route ends without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              444031        267622           60.27%             0 /  0 /  0
    M3              616825        355119           57.57%             0 /  0 /  0
    M4              477811        252728           52.89%             0 /  0 /  0
    M5              466822        200334           42.91%             0 /  0 /  0
    M6              429709        245316           57.09%             0 /  0 /  0
    M7              428734        133634           31.17%             0 /  0 /  0
    Total          2863932       1454753           50.80%             0 /  0 /  0

The worst path families after the global route's repair (``reports/5_1_repaired.families.rpt``)::

     worst_ps  paths  pins  start                                     end
        -46.8      1    80  u_store_cam.g_thread[*].g_entry[*].busy_reg  u_drain.u_fetch_gate.u_icg
        -26.7      7    82  lookup_mask[*]_reg                        u_store_data.g_thread[*].u_bank_high.u_sram/raddr_in[*]
        -18.5      4    90  u_store_cam.g_thread[*].g_entry[*].busy_reg  fetch_index[*]_reg
        -17.3      3    82  lookup_address[*]_reg                     u_store_data.g_thread[*].u_bank_high.u_sram/raddr_in[*]

The new worst path is the drain pick: an entry's held bit (``busy``) in the CAM, through the thread's waiting bit and
the arbiter, to the enable of the fetch stage's clock gate. D1 added one choice to the arbiter (whether another thread
can be picked), and the CAM's entries now stand over the whole left side, so the held bits travel farther. The
match stage into the store-data read address, the worst path of the third pass, is at -26.7 ps here.

Clock insertion and skew are worse than in the third pass. The latest sinks are the macros of the bank (426 ps), the
earliest the thread-enable flops near the clock pins (316 ps).

Power grid
----------

The project's drop estimate (record Power grid over the macros), run on this run's placed database with the grid of
the flow, reads the same as on the placement of that record, because the macros set the worst drop::

    probe_reserved M6 landings 0 of 4251 power shapes
    probe_reserved M7 landings 0 of 2854 power shapes
    probe_powers 45092 instances from sign-off, 8650 of 13905 others at their master's mean
    Percentage drop  : 1.23 %     (VDD)
    Percentage drop  : 1.20 %     (VSS)

Instance powers come from the third pass's sign-off run, so 8,650 cells of the new netlist stand at their master's
mean. Sign-off's IR check has not run on this grid.

Detailed route
--------------

Before this run, the same router was run on the designed CAM placement of RTL 9a765f2 (its global route of the
record Designed placement of the store CAM, six threads, stopped after the second iteration). Against the third pass,
whose entries were mixed over the middle of the CAM:

.. list-table::
   :header-rows: 1

   * - iteration
     - third pass
     - designed CAM (RTL 9a765f2)
   * - 0
     - 60,734
     - 60,121
   * - 1
     - 30,141
     - 28,698

The count hardly changed, but the place did. Violations per 20 um tile after iteration 1 (x to the right, y upward,
lower-left corner of each tile)::

    third pass                                      designed CAM
     120     0    9   75   15   17    0             3   72  102   26   16    0
     100    80 1602 3906 2005   97    0            72 1078 1064   75   60    0
      80   162 2299 5766 2275  105    1           632 2339 3195  915   29    0
      60    58  357 2962 1826  238   17           999 1796 2687   98   90   69
      40    28   77  336  243  106  101           685 1949 1921   66   71  260
      20    58   86  109   87   84   25           328 1444 1244  101   89  154
       0    31   35   90   66   75   74            86  295  217   29  109  104
             0   20   40   60   80  100              0   20   40   60   80  100

The crowd over the middle of the upper quarter is gone, and the violations now sit inside the CAM's columns over its
whole height (x 0 to 60 um), where each row carries one bit of the load address and one of the store address across
twelve entries, and the cells of the drain read multiplexer pair entries from all over the CAM (record Designed
placement of the store CAM). M2 and M4 end-of-line rules and shorts are most of them, as before.

The route of this run has no cap (twelve threads). Its count after each iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0
     - 71,788
     - 22
   * - 1
     - 36,900
     - 18
   * - 2
     - 38,005
     - 20
   * - 3
     - 16,301
     - 19
   * - 4
     - 11,526
     - 20
   * - 5
     - 9,158
     - 14
   * - 6
     - 7,682
     - 14
   * - 7
     - 6,959
     - 15
   * - 8
     - 5,770
     - 18

After iteration 1 that is 18% more than the same router left on the designed CAM of RTL 9a765f2, and the violations
stand in the same place (per 20 um tile after iteration 1)::

     120     8   72  205   11    5    0    0    0    0    0    0
     100   142  985 2086   75   62    0    0    0    0    0    0
      80   615 2320 3950  329   46    0    0    0    0    0    0
      60  1294 2381 3143  109   69   84   17   27   12   13    0
      40  1058 2364 2278  104  120  426  216  282  113   46    6
      20   447 1729 1263   74   92  163  222  134   61   18    0
       0    76  366  195   55  150   69   78  128   59   35   11
             0   20   40   60   80  100  120  140  160  180  200

Cell and pin density do not explain the crowd: the placed block has 1,100 to 1,650 signal pins per 10 um tile over the
whole left half, the upper quarter right of the CAM as many as the CAM, and that part has few violations. What the
CAM has more of is long wire. The flop outputs of its entries run to drain read multiplexer cells that pair entries
from anywhere in the CAM, and each row carries a bit of both addresses across its band. The route was still running
at the landing of this record.

The count falls by a quarter an iteration after the third and by a tenth to a sixth from the sixth on, at 14 to 20
minutes each, so the route converges but slowly, and was still running at the landing of this record.

A trial global route from the same clock-tree database held back 0.4 of M2 to M4 over the CAM's entry flops
(x 4.4 to 57.1 um, y 2.2 to 120.4 um) in place of 0.25, to move some of that wire out of the CAM. It did not clear
overflow in 50 extra iterations and stopped (three threads, 52 minutes)::

    M2              379107        276254           72.87%            21 /  2 / 29664
    M3              523937        392368           74.89%             4 / 16 / 17193
    M4              402201        276078           68.64%            38 /  3 / 35004
    M5              466822        319678           68.48%             3 / 15 / 15060
    M6              429709        267384           62.22%            29 /  2 / 31419
    M7              428734        198242           46.24%             3 /  8 / 7662
    Total          2630510       1730004           65.77%            98 / 46 / 136002
    [INFO GRT-0018] Total wirelength: 1262610 um
    [ERROR GRT-0116] Global routing finished with congestion.

The CAM's wire cannot leave the CAM, so it has to get shorter. The next step is the drain read multiplexer: its cells
pair entries from all over the CAM, and a structure that follows the bands (within a thread first, then across
threads) would keep most of its wire inside one band. That needs either a placement of those cells by the script, or
an RTL change with this record as its reason.

What was not run
----------------

- The timing ECO, the final database, the project's scripts and the sign-off command were not run on this run.
- The clock trunks are routed by the detailed router like other nets in this run, so the rule check on trunk layers
  is expected to fail as in the third pass.
