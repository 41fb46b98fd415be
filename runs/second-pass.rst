Second pass of RTL 9a765f2 to the routed block
==============================================

The first pass (record First pass of RTL 9a765f2) ended in a detailed route that did not converge. This pass takes
the same RTL (flow commits c2e7ba0 to de53854, RTL files unchanged since 9a765f2), twelve store entries and the L
outline of 205.20 x 128.52 um through three changes of the flow and on to the first whole sign-off run. The stages up
to global route ran at four to eight threads, detailed routing at thirteen.

.. image:: second-pass-cts.png

The picture shows the block of run nn-order-97bbe72 after the clock tree and its repair, without the power grid.
The logic fills the L evenly, and the macro bank stands in the lower band under the notch.

Reserved tracks in the routing grid
-----------------------------------

The first pass covered every fifth M6 and M7 track with a routing obstruction one wire wide. The global router did not
count those tracks as taken, and the detailed router could end no wire on either neighbouring track, because the
layers' end-of-line rule (0.04 um) reaches further than the gap to the next track (0.032 um). The tracks are now left
out of the block's track grid. The global router then plans both layers at the average pitch of the remaining tracks:

::

    [INFO GRT-0088] Layer M6      Track-Pitch = 0.0800  line-2-Via Pitch: 0.0640
    [INFO GRT-0088] Layer M7      Track-Pitch = 0.0800  line-2-Via Pitch: 0.0640

The floorplan check and the rule check test that the grid offers none of the 402 reserved M6 tracks and 642 reserved
M7 tracks, and their damage tests add one back.

Scan order and hold buffers
---------------------------

Hold repair after the tree inserted 3,572 buffers when the chains were stitched by placement alone. Nearly all the
violating endpoints were scan inputs of links between flops of different gated branches, which the tree clocks up to
60 ps apart. The chains now keep the flops of one clock gate together, linking each to the nearest flop of the group
not yet taken:

.. list-table::
   :header-rows: 1

   * - run
     - order
     - scan links, mm
     - hold buffers after the tree
     - cells after the tree
     - utilization, %
     - global route wire, mm
     - extra global-route iterations
   * - cts-97bbe72
     - placement
     - 27.7
     - 3,572
     - 57,856
     - 61.1
     - 762
     - 13
   * - gate-order-97bbe72
     - gate, serpentine in a group
     - 74.2
     - 618
     - 54,928
     - 59.5
     - 819
     - 19
   * - nn-order-97bbe72
     - gate, nearest flop in a group
     - 51.3
     - 652
     - 54,953
     - 59.5
     - 791
     - 16

Global route
------------

Every global route of this pass cleared overflow with the layers at full capacity. The route of run nn-order-97bbe72
after its repair:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              618484        309296           50.01%             0 /  0 /  0
    M3              829988        341697           41.17%             0 /  0 /  0
    M4              642801        234903           36.54%             0 /  0 /  0
    M5              644602         71858           11.15%             0 /  0 /  0
    M6              431520        157337           36.46%             0 /  0 /  0
    M7              430079         49562           11.52%             0 /  0 /  0

The platform keeps a quarter of each layer back for pin access and vias (adjustment 0.25). A trial global route of
the gate-order tree with 0.25 on M2 to M5, and M6 and M7 at their reduced pitch, had not cleared overflow after 50
extra iterations, dropped the non-default rule of the CAM entries' clock nets, and was stopped in its second round:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_store_cam.g_thread\[6\].g_entry\[6\].entry_clock

The block at 50% starting utilization (59.6% after the tree and repair) leaves the detailed router less room than the
platform plans for. The incremental route after repair left one overflowed edge in run nn-order-97bbe72 and five in run
gate-order-97bbe72, all in the CAM column under the top edge (x from 33 to 69 um, y from 85 to 97 um).

Timing after global route and repair, run nn-order-97bbe72:

::

     worst_ps  paths  pins  start                                              end
        -49.0     11    72  u_store_cam.entry_address[*]_reg                   u_store_data.g_thread[*].u_bank_low.u_sram/raddr_in[*]
        -48.9     11    72  u_store_cam.entry_address[*]_reg                   u_store_data.g_thread[*].u_bank_high.u_sram/raddr_in[*]
         -2.9      1    12  drain_ready                                        u_drain.u_output_gate.u_icg

The match path launches from a CAM entry flop whose gated branch arrives about 60 ps after the macros' clock pins
(428 ps against 369 ps in the gate-order run), so the known risk of the match stage now meets the tree's depth below
the entry clock gates. Hold repair left -77 ps on two CAM entry address inputs.

Detailed route
--------------

Detailed routing of run nn-order-97bbe72 ran at thirteen threads with its iterations capped
(`DETAILED_ROUTE_ITERATIONS=1`, which the router counts as iterations 0 and 1), so that the pass reaches sign-off
within the session. The first pass over the block took 2 h 14 min, against 3 h 25 min at eight threads in the first
pass, and ended with as many violations:

::

    Completing 20% with 0 violations.      elapsed time = 00:08:06
    Completing 30% with 34011 violations.  elapsed time = 00:12:14
    Completing 60% with 65487 violations.  elapsed time = 01:08:35
    Completing 80% with 86342 violations.  elapsed time = 01:26:56
    Completing 100% with 102717 violations. elapsed time = 02:13:35
    [INFO DRT-0199]   Number of violations = 110897.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   2613      0   2811      0   1471      0   1744      0
    EOL                  0   2626      0    995      0   2431      0   1097      0    769      0    254
    Metal Spacing      231   1523      0   2754      0   3071      0   2049      0   3335      0   1214
    Recheck             11   2665      0   2057      0   1507      0   1190      0    618      0    132
    Short                0   6355    236   1838     96   8582    346   2383    206   6269    389   2060
    eolKeepOut           0  11613      0   3454      0  14966      0   6623      0   5260      0   1052

Taking the reserved tracks out of the grid, and 2,900 fewer hold buffers, left the first pass's count where it was
(105,775 then). The violations are spread over every layer, with end-of-line keepouts and shorts on M2, M4 and M6 the
largest classes, which points at too little room overall rather than at one rule or one structure.

A map of cell area in 10 um tiles of the routed database shows why. The placer filled every tile of the logic to
about its target density of 0.62, and the CAM column and the lower band left of the bank hold 55 to 83% cell area and
1,200 to 1,700 signal pins per 100 um2. Only the tiles of the macro bank are lighter, because the macros take their
area.

::

    y\x    0  10  20  30  40  50  60  70  80  90     (cell area %, logic half of the L)
     90   59  62  71  76  67  76  71  72  69  63
     80   54  70  78  79  81  83  78  71  70  43
     70   44  61  63  73  62  55  59  50  50  63
     40   49  65  75  72  72  73  68  65  70  65

The second iteration, which reroutes every region that holds a violation, had reached 10% after 46 minutes with all
110,897 violations still standing, and was stopped; at that rate it would have needed about seven hours. No routed
database came out of the pass, so the timing ECO, the final database, GDS, the hand-off views and the whole sign-off
run did not run. The router wrote no violation report either: `-drc_report_iter_step` writes after an iteration that
the run completes, and the run was stopped in the second.

Checks on the global-route database
-----------------------------------

While the router ran, `signoff run` took the global-route database of run nn-order-97bbe72 in place of the final
one, for the checks that need no routed wires:

::

    PASS  placement    4 of 4 items passed, 31 s
    FAIL  grid         6 of 7 items passed, 56 s
            fail pins: 272 supply pins are on no net of their kind (global_connect ties cells that were added late): rebuffer10654/VDD, ...
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  macros       7 of 7 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  crossings    6 of 6 items passed, 105 s

The global-route stage wrote its database without connecting the supplies of the repair's new cells (the detailed
routing stage does it before its own database). It now connects them before writing (commit ff4d1d9).

What the pass shows
-------------------

- The reserved tracks, the hold buffers of the scan links and the global router's view of M6 and M7 are not what
  keeps the block from routing: with all three mended, the first pass over the block ends with as many violations as
  before.
- The block has no routing margin at 50% starting utilization. The global route fits only with every layer at full
  capacity, and the detailed router then meets end-of-line keepouts, spacing and shorts on every layer.
- The next attempt has to give the router room: fewer cells and pins in the CAM column, a larger outline (which the
  specification's starting utilization does not allow, so it would be listed against it), or both. Each is judged by
  a global route with the platform's quarter of every layer held back, which this placement does not pass.

The project's own scripts ran on the same database and its netlist, with wires estimated from placement where a SPEF
is wanted:

::

    scan_flops 9709
    scan_flops_on_chains 9709
    bits_checked 21008
    PASS check_scan

    clk_insertion_ps 428.0
    clk_skew_ps 55.1
    reg_clk_insertion_ps 168.5
    FAIL check_clock: clk insertion 428.0 ps over 350 ps

    slvt_pct 12.04
    utilization_pct 59.60
    PASS check_cells

The scan shift simulation passes on the chains in their new order. The rule check needs a routed database and did not
run.

A trial at 45% starting utilization (`build/flow/u45`, outline 216.00 x 135.00 um, 54.7% after the tree and repair,
not a candidate under the specification) tested whether a larger outline alone gives that margin. Its global route
with the platform's 0.25 on M2 to M5 had not cleared overflow after 50 extra iterations either, and dropped the
non-default rule of nine CAM entry clock nets, as at 50%. The shortage is local to the CAM column rather than spread
over the block, so the next attempt starts there: the pins and wires of the 96 store-entry comparators and their
clock-gate nets, which the tree routes on M5 to M7 with a non-default rule through the same column.
