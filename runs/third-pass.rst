Third pass of RTL 9a765f2: the clock tree in the CAM column
============================================================

The second pass (record Second pass of RTL 9a765f2) ended in a detailed route that did not converge, and a global
route that cleared overflow only with every layer at full capacity. This pass finds the cause in the clock tree below
the clock gates, changes the tree, and takes the block through detailed routing, the timing ECO, the final database,
GDS and the whole sign-off run. RTL files are unchanged since 9a765f2, with twelve store entries and the frozen L
outline of 205.20 x 128.52 um.

.. image:: third-pass-final.png

The picture shows the final database of run third-pass-final without the power grid, drawn by `save_layout` of
`flow/image.tcl` at 0.5 um a pixel. Signal wires cover the L, and the macro bank stands in the lower band under the
notch.

Cause
-----

A map of the second pass's clock-tree database in 10 um tiles showed clock cells (clock gates, tree buffers and dummy
loads) taking 10 to 19% of the tile area in the CAM column under the top edge (x from 20 to 70 um, y from 80 to
100 um), where the tiles held 75 to 81% cell area in all. The tree builder used its root buffer, BUFx24, at every level
of the trees below the clock gates: 1,094 BUFx24 (478 um2) of 653 um2 of clock cells. The flops of one store entry are
placed by address bit across the whole CAM, so one entry's 45 flops spread over 73 x 44 um:

::

    [INFO CTS-0027] Generating H-Tree topology for net u_store_cam.g_thread\[3\].g_entry\[5\].entry_clock.
    [INFO CTS-0028]  Total number of sinks: 45.
    [INFO CTS-0023]  Original sink region: [(25801, 64659), (98701, 108939)].

The 96 entries' sink regions nearly coincide, so their H-trees share the same level points, and the level and leaf
buffers of all 96 trees piled up on those few points. Each entry tree was a BUFx24 at the gate driving four BUFx24 up
to 20 um away, and each of those trees' root nets carried the double-spacing rule.

A global route of the second pass's clock-tree database with the platform's adjustment (0.25 on M2 to M5) and rounds
of eight extra iterations, left to finish with congestion, ended with nine gcells over capacity by one track, all at
x from 44 to 60 um and y from 88 to 90 um, and with the double-spacing rule dropped on 28 entry trees:

::

    violation type: Horizontal congestion
        srcs: net:_04755_ ... net:clknet_0_u_store_cam.g_thread\[2\].g_entry\[7\].entry_clock ...
        comment: capacity:22 usage:23 overflow:1
        bbox = (53.0100, 88.9200) - (53.5800, 89.4900) on Layer -

The rest of the block fitted at that adjustment. The detailed router's first iteration had spent 27 h 53 min of CPU
time there (2 h 14 min at thirteen threads), nearly all of it in a few batches of workers, which points at the same
spot.

Clock tree changes
------------------

Each change below answers one finding, and each was judged by the project's clock script at SS with placement
parasitics and by the clock-pin slew at TT (the sign-off limit for ASAP7 is 60 ps). Runs a to i started from the
placement of run nn-order-97bbe72, run k from the flow's own placement of this pass.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock cells, um2
     - insertion, ps
     - skew, ps
     - clock pins over 60 ps at TT
   * - second pass
     - BUFx24 at every level, clusters of 30 within 80 um
     - 653
     - 428.0
     - 55.1
     - 88
   * - c
     - BUFx12 roots, BUFx8 levels, no spacing rule, leaf buffers moved to the centre of their flops
     - 411
     - 428.8
     - 69.5
     - 87
   * - d
     - c with clusters of 60 and macro clusters of 8
     -
     - 441.7
     - 104.7
     - 366
   * - e
     - c with macro clusters of 12 within 60 um
     -
     - 430.2
     - 101.7
     - 87
   * - f
     - c with clusters of 30 within 30 um
     -
     - 446.2
     - 96.6
     - 0
   * - g
     - c with clusters of 20 within 25 um
     -
     - 422.1
     - 61.8
     - 1
   * - h
     - c with the port's buffers moved under the clock pin
     -
     - 395.6
     - 60.0
     - 87
   * - i
     - g and h
     -
     - 386.8
     - 65.5
     - 1
   * - k
     - i with copies of the 36 largest clock gates
     -
     - 349.0
     - 66.1
     - 1

Clusters of 30 within 80 um left leaf nets long enough that 87 flops saw up to 121 ps of clock slew at TT. The port's
driver (a BUFx4 in the constraints) took 58 ps to charge the wire from the pin to the centre of the block, where the
tree builder had put the root buffers. After g and h, the deepest tree below a gate set the insertion delay: the load
match stage's 117 flops took four levels, the forward read register's 256 three, and the tree builder delayed every
other branch by up to six buffers to match them. The flow now copies each gate of more than 48 flops once for every
further 45 and gives each copy one group of neighbouring flops, which keeps every tree below a gate to two levels.

The one pin over 60 ps at TT (`u_store_data.drain_thread_read[2]_reg`, 71 ps) hangs directly on a level buffer of the
register tree, 12 sinks away from the rest of its cluster.

Global route
------------

Run c, carried by hand through the repair after the tree and the global route, cleared overflow with the platform's
adjustment after 12 extra iterations, where the second pass had needed every layer at full capacity. The flow's own
run (run third-pass, commit 8c15b4e) did the same:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              444156        249864           56.26%             0 /  0 /  0
    M3              616809        299810           48.61%             0 /  0 /  0
    M4              477794        232829           48.73%             0 /  0 /  0
    M5              475220        113181           23.82%             0 /  0 /  0
    M6              431520        203486           47.16%             0 /  0 /  0
    M7              430079         53545           12.45%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 796212 um
    [INFO GRT-0303] Global routing runtime = 00:10:38

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization, %
     - WNS, ps
     - TNS, ps
     - clock insertion, ps
     - clock skew, ps
   * - clock tree and repair, second pass
     - 54,953
     - 59.5
     - +5.7
     - 0
     - 428.0
     - 55.1
   * - clock tree and repair, third pass
     - 54,870
     - 58.1
     - +3.1
     - 0
     - 348.7
     - 66.1
   * - global route and repair, third pass
     - 54,972
     - 58.2
     - -38.6
     - -352.5
     -
     -

After the global route the worst paths are again the match stage's read address into the store-data macros (-38.6 ps),
and worst hold is -0.5 ps on a CAM entry's scan input.

Detailed route
--------------

Run c's detailed route ran its first iteration at six threads in 39 minutes with 3 h 48 min of CPU time, against
2 h 14 min and 27 h 53 min in the second pass, and left 60,200 violations against 110,897:

::

    [INFO DRT-0199]   Number of violations = 60200.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1072      0   1540      0   1092      0   1006      0
    EOL                  0   1484      0    357      0   1495      0    663      0    523      0    169
    Metal Spacing      154    632      0   1259      0   1371      0    911      0    864      0    166
    Recheck              5   2578      0   2031      0   1521      0   1090      0    572      0    123
    Short                0   2150     52    621     45   2579    207   1346    131   4501    205   1502
    eolKeepOut           0   7278      0   1229      0   7896      0   3882      0   3268      0    629

Its second iteration reached 10% in 7 minutes (46 minutes in the second pass) and was stopped to free the cores for
the flow's own run. The router still needs more iterations than a session leaves, so the flow now stops it after its
second iteration (`DETAILED_ROUTE_ITERATIONS = 1`), and the pass goes on to the ECO, GDS and sign-off with the
violations that remain.

The flow's run (commit 59a8d38, fourteen threads) took 19 minutes for the first iteration (60,734 violations) and
19 minutes for the second, which halved them:

::

    [INFO DRT-0199]   Number of violations = 30141.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1062      0    929      0    243      0    291      0
    EOL                  0    889      0    458      0   1105      0    350      0    214      0     79
    Metal Spacing      130    465      0   1265      0    770      0    307      0    388      0     79
    Recheck              6    370      0    211      0     21      0      5      0      1      0      0
    Short                0   1758     86    892     45   2075     43    502     25    621     54    216
    eolKeepOut           0   3510      0   1559      0   5977      0   1748      0   1145      0    247
    [INFO ANT-0002] Found 0 net violations.

The same route with the cap lifted (run by hand from the global-route database at twelve threads, while the sign-off
ran) gives the router's trend over its next iterations:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - minutes
   * - 0
     - 60,734
     - 21
   * - 1
     - 30,141
     - 22
   * - 2
     - 31,243
     - 19
   * - 3
     - 14,250
     - 17

So the router does converge, at about 20 minutes an iteration, and an uncapped route would need a few hours more.
That run was still going when this record was written, and its result is not part of this pass.

The router's report after the second iteration (25,955 markers) places them in 10 um tiles. Nearly all lie in the
middle of the upper-left quarter, over the CAM entries (x from 30 to 80 um, y from 60 to 120 um), while the lower band
and the edges of the CAM hold a few dozen a tile:

::

    y\x    0    10    20    30    40    50    60    70    80    90
    110   10     7    55   351   498   614   278   142    29     1
    100   11    51   247   948  1468  1329  1010   575    51    17
     90   15   103   290  1205  1604  1794  1073   371    49    14
     80    1    43   167   637   632  1731   556   279    34     8
     70    5    19    41   248   476  1353   656   622    99    31
     60    7    27    18    50   287   844   296   254    91    16
     50   15     1     9    31    69   187    87    84    60    28
     40    2    10    13    24    29    51    60    12    15     3

Cell area there (60 to 76% of a tile) is no higher than in the lower band (55 to 67%), so the cause is the wiring of
the CAM rather than its cell density. The flops of each store entry are spread over the whole CAM by address bit, so
each entry's clock gate, comparator tree, line-match registers and drain hold logic gather in its middle, with the
clock gates and the roots of their trees still taking 9 to 12% of the tiles at x 40 to 60 um, y 80 to 100 um. The next
pass starts there: entries kept together (by thread, for example, in regions of the CAM), so that an entry's own wires
stay short and only the broadcast address and write data cross the CAM.

Timing ECO
----------

The ECO stage extracted the routed database's wires and found no setup violation, and 689 hold violations (worst
-44.0 ps on the merge list's write data), which its repair took to -1.8 ps with 116 cells moved or added. Its
incremental global route first stopped with congestion (GRT-0116) where the router's detours fill the CAM, and once
allowed to end over capacity, its detailed route began with 1.58 million violations:

::

    Completing 30% with 1580235 violations.
    elapsed time = 00:03:30, memory = 17367.72 (MB).

It was stopped. An ECO cannot work on a database that the router left with violations, so the final database of this
pass is the routed one (`FLOW_FINAL_FROM = route`), and the timing misses stand as sign-off finds them.

Final database and sign-off
---------------------------

The final stage wrote the database, DEF, netlist, SDC, abstract LEF and SPEF from the routed database, the GDS merge
wrote `6_final.gds` (the macro's cell stays empty), and the Liberty views were written at SS and FF, one session each.
The flow's own report on the extracted wires at SS gave WNS -182.3 ps and TNS -12.4 ns over 217 endpoints.

`signoff run signoff/lmq.toml --record` then ran every check (37 minutes at eight jobs):

::

    PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
    PASS  placement, macros, grid, power, corners, parasitics, sdc, constrained, exceptions, goals
    FAIL  routing      4 of 40 items passed
    FAIL  drc          3 of 22 items passed
    FAIL  lvs          6 of 7 items passed
            fail shorts: 507 shorts: VDD to VSS to _00129_ to _00196_, ...
    FAIL  slack        30 of 36 items passed
            fail setup/func/SS: -0.18234 ns (at least 0), lookup_mask[1]_reg/QN to
                 u_store_data.g_thread[7].u_bank_high.u_sram/raddr_in[0]; 205 of 20736 endpoints miss, by 12.25 ns in all
            fail hold/func/FF: -0.015945 ns (at least 0), u_store_cam.write_address[5]_reg/QN to
                 u_store_cam.entry_address[1445]_reg/D; 8 of 20713 endpoints miss, by 0.04811 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 69.265 ps (at most 60), u_store_cam.entry_address[897]_reg/CLK; 13 of 9709 pins over
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 236 pins over; worst place6329/A 0.4653 ns (at most 0.32), ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 19.091 % (at most 2.5), 120 mV at u_store_data.g_thread[5].u_bank_high.u_sram (149.758, 43.104)
            fail drop/VSS: 19.738 % (at most 2.5), 124 mV at u_store_data.g_thread[5].u_bank_high.u_sram (149.758, 42.336)
    SIGNOFF FAIL lmq (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The deck found 3,305 violations in 19 rules (M4.S.2 1,137, M4.AUX.3 394, M5.S.2 330, M4.S.1 324, V4.S.1-2-3 259 and
fewer of the rest), at the same places as the router's. Power on the workload is 139.5 mW, of which the macros draw
124.9 mW: the command adds the 2.5 mW of the sign-off limits (`power.macro_mw`, "added to each instance of this
macro") to the 4.4 mW that the kit's view of each macro gives, so each draws 6.9 mW where the specification takes
2.5 mW. The IR drop is new: the average over the grid is 6 mV (1.0%), but the store-data macros reach
120 mV, and one resistor carries 7.1 mA. Each macro meets the grid through the one or two 0.12 um M5 straps of each net that
cross it, so the grid above the bank needs more straps and M5 to M8 stacks there. Over the worst macro
(`u_store_data.g_thread[5].u_bank_high`, 6.08 x 16.8 um) the database holds two VDD and one VSS M5 strap segments,
eleven M4 to M5 vias each, and two VDD and one VSS M5 to M8 stacks of two cuts a level, which carry the macro's
11 mA to the mesh:

::

    VDD over the macro: M5 2, VIA45_1_2_58_58 11, VIA56_2_1_80_80 2, via6_7_120_1600_2_1_80_80 2, via7_8_... 2
    VSS over the macro: M5 1, VIA45_1_2_58_58 11, VIA56_2_1_80_80 1, via6_7_120_1600_2_1_80_80 1, via7_8_... 1

At about 11 ohm through such a stack, 11 mA drops the 120 mV that sign-off reports. At the specification's 2.5 mW
(4 mA) the same path would still drop about 43 mV (6.9%), so the grid misses the limit either way.

The locked limits of commit 34c66e9 no longer add a macro power, so sign-off takes each macro at the kit view's own
figure, about 4.4 mW, which is above the specification's 2.5 mW. `signoff run --only ir` on the same database with
those limits (`signoff ir-kit-power`, 771 s) reads:

::

    OPEN  ir           0 of 2 items passed, 771 s
            fail drop/VDD: 12.265 % (at most 2.5), 77.3 mV at u_store_data.g_thread[5].u_bank_high.u_sram (149.758, 43.104)
            fail drop/VSS: 12.67 % (at most 2.5), 79.8 mV at u_store_data.g_thread[5].u_bank_high.u_sram (149.758, 42.336)

The project's own scripts (`make checks`) on the same database:

::

    PASS check_scan        16 chains, 9,709 flops, 21,008 bits, 1,954 shift cycles
    PASS check_reset_x
    FAIL check_rules: 1580 clock trunk shapes on M1 to M4 away from their pins
            padding_violations 0, reserved_track_violations 0 (5,603,148 shapes checked)
    FAIL check_clock: clk insertion 387.4 ps over 350 ps; clk skew 102.6 ps over 80 ps
    PASS check_cells       SLVT 12.15%, utilization of the L 58.20%

On the extracted wires the clock reaches the CAM entries 40 ps later than the placement estimate gave, because their
trees cross the same congested middle of the CAM. The earliest sink (`u_store_data.drain_thread_read[2]_reg`, 285 ps)
hangs on a level buffer of the register tree; without it the skew would be 88 ps. The rule check's trunk shapes are
short jogs on M4 that the router left near clock buffers in the CAM.

Each of the project's scripts was also seen to fail on its bad input (`make checks-test` on the same database):

::

    check_scan failed on the bad input as it should: FAIL check_scan: chain 3 cut after 0 flops; ...
    check_reset_x failed on the bad input as it should: FAIL check_reset_x: zero_inputs: unknown control outputs ...
    check_rules failed on the bad input as it should: FAIL check_rules: 1581 clock trunk shapes on M1 to M4 away
        from their pins; 1 padding violations, ...; 1 reserved ...
    check_clock failed on the bad input as it should: FAIL check_clock: no clock tree on clk, ...
    check_cells failed on the bad input as it should: FAIL check_cells: SLVT 56.07% of cells, over 32%

Every miss stands in `signoff/pending` with its figure, and a run of the failing checks with the list in place ends
them as OPEN. The timing ECO was not run (see above), and antennas are not
judged: the kit has no antenna rules.

A trial on the placed database of this pass, with the same instance powers and source points as sign-off, tested
what the grid needs (`analyze_power_grid` at the sign-off's layer resistances; this trial reads a higher drop than
sign-off on the final database, so only the comparison counts):

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop, %
     - average drop, mV
   * - as built (M8 straps 1.6 um wide at a 12.8 um pitch)
     - 31.4
     - 10.3
   * - M8 straps 0.8 um wide at a 3.2 um pitch
     - 12.0
     - 1.8

Four times as many M5 to M8 stacks cut the worst drop by 2.6 times, and the worst points stay at the macros. More M5
straps over each macro are the next step, but a macro grid places its straps relative to each macro, and the macros'
x positions differ modulo the 0.32 um period of the reserved tracks, so some of its stacks would land on a reserved
track (straps at 0.014 um modulo 0.32 um were seen). The macros need x positions on an 8.64 um grid, or one grid each;
`define_pdn_grid -instances` did not find the macros' escaped names (PDN-1030). Neither is in the flow yet.

What the pass shows
-------------------

- The clock tree was what kept the global route from fitting with the platform's margin; with the tree changed it
  fits, and the router's first iteration costs a seventh of the CPU time.
- What remains is local to the middle of the CAM, where the placement by address bit gathers every entry's own logic.
  The router cannot finish there in the iterations a session leaves, and the timing, clock, LVS and DRC misses of this
  run all sit there.
- The macro grid is too weak for the stated 2.5 mW per macro: 19% drop against 2.5%.
