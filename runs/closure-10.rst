Closure run 10
==============

Closure run 10 is one `make signoff` from an empty build folder in a fresh clone of commit 29e9de2 (RTL 87dc19a),
the run of release 1.1. Against closure run 8 (release 1.0) it changes three things, each recorded in Clock trunks
kept by the trunk stage: the clock trunks are routed alone on M5 to M7 by the trunk stage, copied to FIXED wiring
with their patches intact, and the detailed route of every other net starts from there; a band of 0.108 um on M2
and M3 along the notch's inner edges is part of the floorplan; and the scan stitch removes unused tie cells in name
order.

Result: SIGNOFF PASS within the run, and every own script passes, `check_rules` among them with no clock trunk shape
on M1 to M4 away from its pins::

    SIGNOFF PASS lmq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS check_scan
    PASS check_reset_x
    PASS check_rules
    PASS check_clock
    PASS check_cells
    PASS check_views

The run
-------

Started at 00:32:56 and ended at 02:08:49 (1 h 36 min), flow at eight threads and route and ECO at twelve. A
sign-off check of closure run 9's routed database ran beside it from 00:37 to 00:44 (six cores).

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 2.5
     - 55,982 cells
   * - floorplan to detailed placement
     - 8
     - 56,744 cells, 8,531.7 um2, 57.3%, WNS +5.6 ps (as closure runs 7 and 8)
   * - clock tree and its repair
     - 4
     - 59,824 cells, WNS +3.2 ps
   * - global route and repair
     - 8.5
     - no overflow, 700,839 um; WNS -23.7 ps, +1.4 ps after repair (59,889 cells, 9,077.6 um2)
   * - trunk stage
     - 11
     - first run 644, 294, 299, 235, 214, 206 violations, 22 of them real on 17 trunk nets; second run 15, 5, 2,
       2, 0 on those 17 nets; 878 trunk nets with FIXED wiring, each DEF equal to the routed one
   * - detailed route
     - 21
     - 0 violations after iteration 15 (26,449; 2,786; 1,804; 142; 29; 16; 16; 4; 4; 4; 4; 4; 4; 2; 2; 0),
       599,267 um
   * - ECO, first pass
     - 9
     - routed input WNS -63.6 ps (TNS -6,203.5 ps, 184 endpoints), 28 slew misses; 11 buffers on 9 nets, 163 cells
       resized (37 up, 126 by threshold), 4 pin swaps, 17 hold buffers, 411 nets routed again, none of them a
       trunk; router 2,586, 119, 41, 10, 2, 0
   * - ECO, second pass
     - 7
     - 1 setup endpoint, 1 cell resized, 1 pin swap, 1 hold buffer, 4 nets routed again; router 54, 7, 1, 0
   * - final database, GDS, views, sign-off and own scripts
     - 23
     - 59,918 cells, 9,081.3 um2

``check_rules`` on the routed database (before the ECO) and within the run on the final database::

    clock_trunk_nets 878
    clock_trunk_low_layer_shapes 26242
    clock_trunk_violations 0
    padding_violations 0
    reserved_track_violations 0
    PASS check_rules

The 26,242 low shapes are the via stacks and short jogs within one global-routing cell of the trunks' own pins,
which the rule allows.

Sign-off
--------

``signoff run signoff/lmq.toml`` within `make signoff` (build/signoff/lmq), selected lines::

    PASS  lvs          7 of 7 items passed, 151 s
    PASS  slack        36 of 36 items passed, 277 s
    PASS  clocks       16 of 16 items passed, 583 s
    PASS  ir           2 of 2 items passed, 624 s
    PASS  routing      6 of 6 items passed, 630 s
    PASS  drc          3 of 3 items passed, 688 s
    SIGNOFF PASS lmq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff/pending still held the row of the trunk rule, which is the project's own key and which the command does not
judge. With the row removed, ``signoff run signoff/lmq.toml --record`` on the same build (``--out
build/signoff/record``) gave SIGNOFF PASS again and wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - closure run 8 (release 1.0)
     - closure run 10 (release 1.1)
   * - setup at SS, `func` and `shift`
     - +5.8 ps, +237.6 ps
     - +4.8 ps (`drain_read_index[1]_reg` into the enable of the drain's fetch clock gate), +240.0 ps
   * - hold at SS, TT and FF
     - +16.8, +10.6, +5.2 ps
     - +14.8, +10.2, +4.5 ps (FF: `ld_tag[10]` into `u_lookup.tag_1[10]_reg`)
   * - routing markers in the final database
     - 0
     - 0
   * - clock insertion and skew, `make check-clock`, `clk`
     - 341.1 ps, 65.5 ps
     - 333.8 ps, 53.7 ps (earliest 280.0 ps)
   * - the same for `reg_clk`
     - 139.6 ps, 15.4 ps
     - 142.3 ps, 17.3 ps
   * - clock-pin slew at TT
     - 32.6 ps
     - 34.0 ps
   * - port-register skew at SS, `clk`
     - 24.9 ps
     - 21.6 ps (limit 62.5 ps)
   * - static IR drop, VDD and VSS
     - 1.35%, 2.13%
     - 1.35% (8.48 mV), 2.12% (13.34 mV)
   * - SLVT share of cells
     - 14.71%
     - 14.69%
   * - clock trunk shapes on M1 to M4 away from their pins
     - 880
     - 0
   * - power at SS, workload
     - 94.9 mW
     - 94.9 mW, 79.9 mW of it in the macros
   * - wire length, vias
     - 
     - 599,397 um, 823,376 vias

The trunks on M5 to M7 shortened the tree's wires: insertion fell by 7 ps and skew by 12 ps against closure run 8,
with the same tree builder settings.

Own scripts: `check_scan` (21,008 bits through 16 chains in 1,954 cycles), `check_reset_x` (64 `reg_clk` and 512
`clk` cycles), `check_clock`, `check_cells` (utilization 60.26%), `check_views` and the model check (16 comparisons,
the largest difference 26.1 ps against a bound of 31.0 ps, SS hold of `ld_valid`) pass.

Open
----

- The one M5 corner-spacing marker that sign-off found between a FIXED trunk and a signal net on closure run 9's
  route (record Clock trunks kept by the trunk stage) did not come back here, but the router does not report that
  corner, so a rebuild can meet it again. No defence is in the flow.
- The worst slew is 319.4 ps against the limit of 320 ps at SS (`output10341/A`).
- Repeatability was not tested: no second run of commit 29e9de2 was made.

.. image:: closure-10-final.png
