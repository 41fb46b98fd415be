Release 1.2 rebuilds
====================

Release 1.1 was rebuilt once from a clean clone of 7cdacb0 (flow, RTL and constraints as at 29e9de2) by
`make signoff`, and gave SIGNOFF FAIL on electrical limits::

    SIGNOFF FAIL lmq (not signed off): 27 passed; failed: electrical

Nine loads of `net8359` (driven by `place8359`, BUFx6f, 24 loads in the CAM) ended over the 320 ps slew limit at SS,
worst `_60791_/A` at 343.3 ps, and eight at TT and FF. The first ECO pass had ended with one pin over. The second
resized 41 cells and added 3 buffers, and after its own route and extraction left 9 pins over, and the flow took that
database on. The rebuild had the same placement summary as closure run 10 (56,744 cells, 8,531.7 um2, WNS +5.6 ps)
but 59,823 cells after the clock tree against 59,824, and 701,072 um at the global route against 700,839 um.

This record covers what release 1.2 changed for that run and for two other faults of release 1.1 (design review,
Review of release 1.1): where two runs of one commit part, the electrical margin of the ECO, the M8 and M9 strap
spacing, and the timing models.

Where two runs part
-------------------

`scripts/compare_runs.sh` compares two flow folders stage by stage, first in bytes and then, for a database that
differs, by the COMPONENTS, PINS, SPECIALNETS and NETS sections of its DEF. Two clean clones of 29e9de2 (rebuilds A
and B) ran side by side through the global route at eight threads, and were compared with each other and with closure
run 10's build.

.. list-table::
   :header-rows: 1

   * - stage
     - rebuild A against closure run 10
     - rebuild A against rebuild B
   * - synthesis to 3_3_repaired.odb
     - identical in bytes
     - identical in bytes
   * - 3_4_placed.odb
     - 14 component lines: 7 cells mirrored the other way (18,927 mirrored against 18,926)
     - identical
   * - 4_1_tree.odb
     - (follows)
     - identical
   * - 4_cts.odb
     - (follows)
     - 2 component lines: one flop mirrored the other way (20,568 against 20,567)
   * - 5_1_grt.odb
     - (follows)
     - 216 component and 280 net lines, 64,342 against 64,346 components

In both places the detailed placement before it had the same result (HPWL 494,372.6 um in both at 3_4_placed), and
only `optimize_mirroring` differed::

    < [INFO DPL-0020] Mirrored 18927 instances
    > [INFO DPL-0020] Mirrored 18926 instances

The mirroring pass sorts the nets by their wire length and visits the cells on each net's bounding box in that order.
Nets of equal length keep the order of the map that holds them, which is keyed by the nets' addresses in memory, so
the greedy pass can meet a cell from either side and mirror it or not. The pass gained 1% of HPWL. It is gone from
detailed placement and from the repair after the clock tree (b3ce684).

Electrical margin of the ECO
----------------------------

Slew and capacitance are repaired to 10% under Liberty's limits (288 ps for the 320 ps slew limit) by the global
route's repair and by each ECO pass, both before and after its setup and hold repair, because sizing for setup raises
the load of some drivers. Each pass then checks slew, capacitance and fanout on its own route and extraction at SS,
TT and FF in both modes (`flow/electrical.tcl`, six timer sessions side by side, about 45 s), and a pin over a limit
stops the build with the pin named. The ECO repairs setup to 15 ps, five more than before, because closure run 10's
second pass lost 5.2 ps of its 10 ps to the new wires, and hold to 8 ps at both corners.

On closure run 10's final database the check gives::

    electrical FF func: worst slew 4.4% and worst capacitance 44.2% under their limits
    electrical TT func: worst slew 4.1% and worst capacitance 45.5% under their limits
    electrical SS func: worst slew 0.2% and worst capacitance 46.3% under their limits

and with a slew limit of 250 ps set over the design (`make electrical-test`) it stops::

    Error: electrical.tcl, 39 electrical SS shift: 175 slew, 0 capacitance and 0 fanout violations, at output10341/A ...

Pre-release runs
----------------

Two clean clones of 60f0cf2, which holds the changes above and the new grid, ran `make flow-final` side by side at
eight threads (twelve for the route and the ECO). Their databases were identical in bytes from synthesis through
5_route.odb, the first whole runs of one commit of this flow to agree::

    3_4_placed.odb: identical
    4_1_tree.odb: identical
    4_cts.odb: identical
    5_1_grt.odb: identical
    5_2_trunks.odb: identical
    5_route.odb: identical
    first stage that differs: none

The block route ended at 0 violations after iteration 7 (26,001; 3,425; 2,409; 122; 14; 7; 7; 0). Both runs then
stopped in the same place of the first ECO pass, whose repair had inserted 7 slew buffers and 63 hold buffers and
resized 69 cells::

    [ERROR DRT-1231] Pin u_miss_table.entry_line\[444\]_reg/SI does not have access point
    Error: eco.tcl, 105 DRT-1231

The pin belongs to a flop whose nets the pass had not touched. Three retries followed, on the first run's database:

- Within the stopped session, the nets of the pin's cell freed and the route run again: the router had kept no wire,
  routed all 61,498 nets from their guides (25,052 violations after its first iteration) and stuck at 58.
- In a new session from a copy written after the stop: the copy held no signal wire at all, FIXED trunks included,
  so a stopped router empties the block.
- In a new session from a copy written before the route, with the five nets of the pin's cell freed: 1,113; 78; 37;
  1; 1; 0 violations. The flow now works this way (9da71f2): the block is written before each route of an ECO pass,
  and a route session that DRT-1231 stops names the pins and leaves the next session to start from the copy.

After the first pass the electrical check read SS slew 10.3% under the limit at its worst, TT 14.1% and FF 14.8%,
with WNS +12.3 ps on the pass's own extraction. The second pass then stopped in the repair of slew and capacitance
after its sizing::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew1627/Y' and net 'net1627' at grid
    (5415, 98325): found route to 1 pins, expected 12

That second repair is now allowed to stop, since the electrical check after the route still stops the build on any
pin over a limit (d641808).

M8 and M9 strap spacing
-----------------------

`check_spacing` on closure run 10's final database (release 1.1)::

    FAIL check_spacing: 35 pairs under the spacing table (M8 19 down to 0.320 um, M9 16 down to 0.320 um),
    0 shapes under minimum width, 0 over MAXWIDTH

Every VDD strap stands 0.32 um from its VSS neighbour over 97 to 198 um on M8 and 61 to 124 um on M9, where the table
asks 1.0 um. The thin VDD repair strap at y 26.7 um stands 1.05 um from VSS and passes. M1 to M7 have no hit.

The drop that each layer takes was found with `scripts/ir_layers.tcl` on the same database, with the sign-off power of
each instance and every M9 shape of the net as a source, as sign-off feeds the block. It reproduced sign-off's
13.34 mV on VSS and 8.48 mV on VDD. Each run then set one group of layers to a thousandth of its resistance:

.. list-table::
   :header-rows: 1

   * - layers near zero
     - worst VSS drop (mV)
     - worst VDD drop (mV)
   * - none (as built)
     - 13.34 (clock buffer at 132.41, 27.00)
     - 8.48 (macro clock buffer at 116.75, 44.01)
   * - M1, V1, M2
     - 7.55
     - 7.79
   * - V2 to V4, M3, M4
     - 12.04
     - 6.72
   * - M5
     - 11.27
     - 7.53
   * - V5 to V7, M6, M7
     - 11.05
     - 6.68
   * - M8
     - 13.02
     - 8.47
   * - V8, M9
     - 13.25
     - 8.45
   * - M8 and M9 at 1.67 times, V8 at 2.78 times (0.96 um straps)
     - 13.67
     - 8.79

M8 and M9 hold 0.4 mV of the VSS drop. The grid was then laid again on the same block (its supply wiring removed,
pdngen run with the new settings) in two ways:

- 0.96 um straps on the old centres: 13.61 mV on VSS (2.16%), 8.69 mV on VDD (1.38%), `check_spacing` passes.
- 1.6 um straps with the VSS straps 0.96 um further up (gap 1.28 um): pdngen stopped, since the moved VSS strap no
  longer left it a strap to repair the bank's middle row on M5 for VDD::

      [WARNING PDN-0178] Remaining channel (105.7160, 26.5920) - (203.0400, 26.9280) on M5 for nets: VDD
      [ERROR PDN-0179] Unable to repair all channels.

The flow takes the first (578f037). The specification's section Power grid gives the derivation.

Closure runs 11 and 12
----------------------

Two clean clones of d641808 ran `make signoff` side by side, started at 09:51 and ended at 11:34 (1 h 42 min each),
flow at eight threads and route and ECO at twelve. Both ended in SIGNOFF PASS, and every own script passed in both::

    SIGNOFF PASS lmq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS model_check
    PASS check_scan
    PASS check_reset_x
    PASS check_rules
    PASS check_clock
    PASS check_cells
    PASS check_spacing
    PASS check_views

`scripts/compare_runs.sh` on their flow folders found every stage identical in bytes, from the synthesized netlist
to 6_final.odb. Their views are the same in bytes too, except the SPEF, whose `*DATE` line differs, and the GDS,
whose 209 structure and one library time stamps differ and nothing else. Their sign-off figures are equal, except
the bench's simulation time. Both ECO passes met the same stops:

- first pass: 7 slew buffers, 69 cells resized, 1 pin swap, 63 hold buffers, 321 nets routed again; the route
  stopped with DRT-1231 at `u_miss_table.entry_line[444]_reg/SI`, and the second session, with that cell's 5 nets
  freed, routed 1,113; 78; 37; 1; 1; 0
- second pass: 5 cells resized, 1 hold buffer, 18 nets routed again (64; 2; 0); its repair of slew after sizing
  stopped with RSZ-0074 and was left out
- the electrical check after each pass: worst slew 10.3% under the limit at SS, 14.1% at TT, 14.8% at FF, worst
  capacitance 21.8% under

.. list-table::
   :header-rows: 1

   * - figure
     - closure run 10 (release 1.1)
     - closure runs 11 and 12 (d641808)
   * - setup at SS, `func` and `shift`
     - +4.8 ps, +240.0 ps
     - +14.9 ps (`lookup_address[35]_reg` into a store-data macro's read address), +239.0 ps
   * - hold at SS, TT and FF
     - +14.8, +10.2, +4.5 ps
     - +12.4, +8.2, +4.1 ps (FF: `st_data[29]` into `u_store_data.clean_codeword[29]_reg`)
   * - worst slew at SS, and its margin
     - 319.4 ps (0.2%)
     - 287.1 ps (10.3%)
   * - static IR drop, VDD and VSS
     - 1.35% (8.48 mV), 2.12% (13.34 mV)
     - 1.40% (8.80 mV), 1.91% (12.03 mV)
   * - supply pairs under the spacing rules (`check_spacing` as of ebac8b3)
     - 35 at 0.32 um
     - 35 at 0.96 um (the deck's M8.S.8 and M9.S.8)
   * - clock insertion and skew, `clk`
     - 333.8 ps, 53.7 ps
     - 338.6 ps, 63.8 ps
   * - clock-pin slew at TT, port-register skew at SS
     - 34.0 ps, 21.6 ps
     - 34.4 ps, 25.1 ps
   * - cells in the final database, SLVT share
     - 59,918, 14.69%
     - 60,088, 14.9%
   * - wire length, vias (sign-off)
     - 599,397 um, 823,376
     - 598,061 um, 749,779
   * - model check, largest difference
     - 26.1 ps (allowed either way)
     - 3.3 ps pessimistic (SS `reg_ack`), none optimistic

The ECO's hold target of 8 ps reads +4.1 ps in sign-off at FF on an input path, about 4 ps less than the flow's own
figure, where closure run 10's 5 ps target read +4.5 ps.

DRC in five draws
~~~~~~~~~~~~~~~~~

The deck samples 55 of the die's 273 windows of about 9.8 by 9.9 um. On closure run 11's final database,
`signoff run signoff/lmq.toml --only drc --seed N --out build/signoff/drc-N` ran for N = 1 to 4 beside the draw of
the sign-off run:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - verdict
     - stock markers not judged
     - of them M8.S.8 and M9.S.8
   * - default (sign-off run)
     - 55
     - pass, 0 violations
     - 27,837
     - 33
   * - seed 1
     - 55
     - pass, 0 violations
     - 26,771
     - 32
   * - seed 2
     - 55
     - pass, 0 violations
     - 26,675
     - 32
   * - seed 3
     - 55
     - pass, 0 violations
     - 26,192
     - 33
   * - seed 4
     - 55
     - pass, 0 violations
     - 27,645
     - 30

Together the five draws covered about 155 distinct windows (each window placed by the centre of its shapes), none
in the notch, which holds no layout. The M8.S.8 and M9.S.8 markers lie between the 0.96 um straps of each pair::

    M8.S.8 3.316 22.736 201.528 23.696

The deck asks 1.0 um between any two M8 or M9 edges when one is 1.0 um long or more, whatever the width, which the
LEF's table does not. Commit ebac8b3 therefore narrows the straps to 0.88 um with 1.04 um between the nets, and
`check_spacing` holds M8 and M9 to the deck's rule too. It now fails closure run 11's grid with 35 pairs at 0.96 um.
Laid on closure run 10's block, the 0.88 um grid passes it and drops 8.87 mV on VDD (1.41%) and 13.7 mV on VSS
(2.17%).

Closure runs 13 and 14
----------------------

Two clean clones of ebac8b3, the 0.88 um grid, ran `make signoff` side by side, started at 11:54 and ended at 13:32
(1 h 38 min each). Both ended in SIGNOFF PASS with every own script passing, `check_spacing` among them with no pair::

    SIGNOFF PASS lmq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    total_spacing 0
    total_min_width 0
    total_max_width 0
    PASS check_spacing

Their flow folders were identical in bytes at every stage, and their views too, the GDS but for its time stamps.
Against closure run 11 the databases part at 2_2_pdn.odb, in the M8 and M9 straps and pins only: the placement and
the block's route are the same (components equal through 5_route.odb), and the ECO, which reads extracted wires that
now see narrower straps above M7, resized 68 cells and added 64 hold buffers in its first pass (69 and 63 before) and
resized 10 cells in its second (5 before). The stops met in closure run 11 came back in the same places: DRT-1231 at
`u_miss_table.entry_line[444]_reg/SI` in the first pass (second session 1,120; 78; 41; 1; 1; 0) and RSZ-0074 in the
second pass's repair after sizing (its route 122; 2; 0).

.. list-table::
   :header-rows: 1

   * - figure
     - closure run 10 (release 1.1)
     - closure run 11 (d641808, 0.96 um)
     - closure runs 13 and 14 (ebac8b3, 0.88 um)
   * - setup at SS, `func` and `shift`
     - +4.8 ps, +240.0 ps
     - +14.9 ps, +239.0 ps
     - +15.4 ps (`fill_last_reg` into the drain's fetch clock gate), +237.1 ps
   * - hold at SS, TT and FF
     - +14.8, +10.2, +4.5 ps
     - +12.4, +8.2, +4.1 ps
     - +10.2, +9.7, +4.1 ps
   * - worst slew at SS (margin), worst capacitance margin
     - 319.4 ps (0.2%)
     - 287.1 ps (10.3%), 21.8%
     - 287.1 ps (10.3%), 21.7%
   * - static IR drop, VDD and VSS
     - 1.35%, 2.12%
     - 1.40%, 1.91%
     - 1.46% (9.21 mV at a store-data macro, 126.81, 17.18), 1.93% (12.16 mV at a clock buffer of the bank's middle
       row, 130.30, 27.00)
   * - supply pairs under the spacing rules
     - 35 at 0.32 um
     - 35 at 0.96 um
     - 0
   * - clock insertion and skew, `clk`
     - 333.8 ps, 53.7 ps
     - 338.6 ps, 63.8 ps
     - 338.5 ps, 63.8 ps
   * - cells in the final database, SLVT share
     - 59,918, 14.69%
     - 60,088
     - 60,089, 14.66%
   * - wire length, vias (sign-off)
     - 599,397 um, 823,376
     - 598,061 um, 749,779
     - 598,057 um, 749,789
   * - model check, largest difference
     - 26.1 ps optimistic
     - 3.3 ps pessimistic
     - 3.3 ps pessimistic (SS `reg_ack`), none optimistic

The grid took 0.06% more of the VDD drop than the 0.96 um one and left VSS, the rail that limits the core's share,
at 1.93%. `signoff run signoff/lmq.toml --record` on closure run 13's build wrote runs/signoff.csv.

On closure run 13's final database the five DRC draws (the sign-off run's and seeds 1 to 4) all passed with 0
violations, about 155 distinct windows together, with 27,800, 26,737, 26,644, 26,146 and 27,615 stock markers not
judged and no M8.S.8 or M9.S.8 marker among them.

Timing models
-------------

`write_timing_model` sets every `set_timing_derate` aside while it writes: four models of one session, written with
the constraints' derates, with -early 0.5 and -late 1.5, with late derates on clock paths only and with none, were
identical in bytes. The session that writes a model therefore times each of its arcs on the block with the derates and
the outside drivers back, as sign-off does, and `scripts/model_ocv.py` raises each written figure to the block's. On
closure run 10's final database, the release 1.1 models fail the one-sided model check on 14 of its 16 figures (worst
the SS hold of `ld_valid`, 26.1 ps optimistic), and the new ones pass with the largest difference 3.2 ps on the
pessimistic side (SS `reg_ack` output). The integration notes give the table and the bound.
