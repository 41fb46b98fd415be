Detailed route from the trunk stage
===================================

The clock trunk rule has stayed open since the third pass, because the block's detailed route routes the trunk nets
with every other net and puts parts of them on M1 to M4 (753 shapes in closure run 7). The trunk stage
(`make flow-trunks`, record Clock trunks through the detailed route) routes the trunks alone on M5 to M7 and gives
them FIXED wiring, which the router's repair iterations leave alone. No full route of the block had started from it.
This study ran one, on closure run 7's global route, to see whether the route converges around the FIXED trunks and
what sign-off finds that the router does not.

The study took closure run 7's build folder up to `5_1_grt.odb` in a clone of commit f5e0d7a, ran `make flow-trunks`
(eight threads, 14 minutes), then `flow/route.tcl` with `5_2_trunks.odb` as its input (twelve threads), then both
ECO passes and the final stage by `make flow-final`. The release run of the next commit ran beside it, so its
minutes are not comparable.

Result
------

The route converged and the rule check passed, but sign-off found violations and shorts on the FIXED trunks that no
router iteration had reported.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - trunk stage
     - 878 trunk nets, iterations 0 to 5 at 824, 481, 483, 361, 334 and 328 violations, none taken out again by the
       second run, 878 nets with FIXED wiring
   * - detailed route of the block
     - 0 violations after iteration 11 (26,233; 2,907; 1,757; 148; 43; 22; 15; 15; 1; 1; 1; 0), 601.2 mm, 19.5
       minutes
   * - ECO, both passes
     - 503 and 15 nets routed again, each route ending at 0 violations; WNS +1.0 and then +9.2 ps after extraction
   * - `check_rules` on the final database
     - PASS: 0 trunk shapes on M1 to M4 away from their pins, padding and reserved tracks 0

``signoff run signoff/lmq.toml --only routing,drc,lvs,slack,clocks,electrical,ir`` on that final database::

    FAIL  lvs          5 of 7 items passed, 174 s
            fail gds/wires: 6343 wires, vias or pins of the database are missing from the GDS: on M2 at 0.000 0.000 um, ...
            fail shorts: 4 shorts: VDD to u_fill.stage_clock to u_store_cam.g_thread[4].g_entry[5].entry_clock to
            u_store_cam.g_thread[7].g_entry[5].entry_clock, VSS to clknet_leaf_48_clk, net1995 to
            u_miss_table.g_queue[19].slot_clock, clknet_0_u_store_cam.g_thread[3].g_entry[4].hold_clock to net1679
    OPEN  routing      4 of 23 items passed, 914 s
    FAIL  drc          2 of 8 items passed, 1170 s
            fail rule/M5.S.1: 16 of 'Min. horizontal spacing between M5 : 24nm' ...
            fail rule/V1.M2.EN.2: 668 of 'enclosure of V1 by M2 on one side : 5nm' ...

The routing check's markers, by rule and layer (5,816 in all):

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - minimum area on M2 to M6
     - 5,732 (M4 2,046, M2 1,981, M5 1,120, M3 442, M6 143)
   * - metal spacing on M5, nearly all a trunk beside a VDD or VSS strap
     - 42
   * - corner spacing on M2 to M7
     - 32
   * - shorts on M5 and M2
     - 6
   * - end-of-line rules and spacing on M3 and M4
     - 4

Setup, hold, clocks, slew and IR passed (slack failed only on the stale pending row of closure run 6).

Diagnosis
---------

- All 5,732 minimum-area markers name trunk nets (``Min Area/M2: clk at 98.001 124.695 um``), and closure run 7,
  whose trunks the router wrote itself, has none. The trunk stage writes every trunk wire again, path by path, with
  the FIXED type, so the copy probably leaves short pieces of wire that the router's own wires do not have, and the
  6,343 database shapes that the GDS lacks probably come from the same copy. We did not read the copy further.
- The spacing markers and shorts on M5 are the trunk stage's 32 violations against the power grid, which FIXED wiring
  hides from the router, now joined by shorts with two signal nets. The router of the block and the ECO's routes
  neither reported nor repaired them.

Both causes lie in the trunk stage and not in the route that follows it, so the flow keeps routing the trunks with
the other nets, and the rule stays open with closure run 7's 753 shapes. This is the fourth attempt at the rule.
The stage would need a FIXED copy that keeps each wire as the router wrote it and a repair of the trunk wires beside
the grid before the block's route can start from it.
