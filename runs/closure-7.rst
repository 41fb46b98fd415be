Closure run 7
=============

Closure run 7 is one `make signoff` from an empty build folder in a fresh clone of commit f5e0d7a (RTL 87dc19a), on
a new machine of the same kind. The flow up to the detailed route is that of closure runs 5 and 6. The timing ECO
is that of closure run 6 without the band of reduced capacity along the notch's inner edges: the band had not kept
the marker net's guides out of the notch corner, and setup at the bank under the notch read -2.5 ps with it. The
extra route of marker nets stays in the ECO, and in this run it had nothing to do.

Result: the block's route, both ECO routes and sign-off's routing check end without violation, setup is +12.1 ps at
SS and hold is met at every corner in both modes. The sign-off command failed only on the pending rows of routing
and slack, which no longer had a miss under them. Of the own scripts, `check_rules` fails on 753 clock trunk shapes
on M1 to M4, and every other script passes.

The run
-------

Started at 17:24 and ended at 18:56 (1 h 32 min), flow at eight threads and route and ECO at twelve. The machine
was faster than the one of closure run 5, which took 4 h 1 min for the same stages.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 2.5
     -
   * - floorplan to global placement
     - 7.5
     - 56,744 cells, 8,531.7 um2, 57.3%, WNS +5.6 ps (as closure run 5)
   * - legalization to clock tree repair
     - 6.5
     - 59,821 cells, WNS +3.2 ps (as closure run 5)
   * - global route and repair
     - 9
     - no overflow, 700.9 mm; WNS -23.9 ps, -11.0 ps after repair (59,884 cells, 9,076.9 um2)
   * - detailed route
     - 21
     - 0 violations after iteration 8 (24,486; 3,882; 2,811; 150; 19; 13; 12; 12; 0), 601.0 mm
   * - ECO, first pass
     - 12
     - routed input WNS -103.4 ps (TNS -4,129 ps, 117 endpoints), 36 slew misses; 12 buffers on 10 nets, 265 cells
       resized (74 up, 191 by threshold), 3 pin swaps, 16 hold buffers, 613 nets routed again; router 5,403, 242,
       106, 9, 6, 6, 0; after extraction WNS +1.1 ps
   * - ECO, second pass
     - 8
     - 5 cells resized (2 up, 3 by threshold), no hold miss, 15 nets routed again; router 174, 1, 0; after
       extraction WNS +12.1 ps
   * - final database, views, sign-off and own scripts
     - 25
     - 59,912 cells, 9,081.6 um2

The global route's repair is the first stage whose figures differ from closure run 5 (WNS -11.0 against -8.1 ps after
repair, one cell more), with the same inputs and thread counts, so the stages from there on are not repeatable
exactly across machines. (Correction: the databases may differ earlier than the figures show. The scan stitch removed
its unused tie cells in the order of their handles' memory addresses, and the databases of closure runs 7 and 8
differ from the stitched placement on, while their logs agree up to the detailed placement. Closure run 5's
databases were not kept. Record Clock trunks kept by the trunk stage.) The ECO touched other nets than in closure runs 5 and 6, and no net was routed beside the
notch's edge. The marker of those runs is therefore absent here by the draw of the route, not by a change that
removes its cause (see Open).

Sign-off
--------

``signoff run signoff/lmq.toml`` within `make signoff` (build/signoff/lmq)::

    FAIL  slack        36 of 37 items passed, 216 s
            fail pending/*: nothing fails under the pending row lmq:slack: remove the row
    FAIL  routing      6 of 7 items passed, 790 s
            fail pending/*: nothing fails under the pending row lmq:routing: remove the row
    SIGNOFF FAIL lmq (not signed off): 27 passed; failed: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults

Both rows were removed from signoff/pending, and the command was run again on the same build with ``--record``
(``--out build/signoff/record``), which wrote runs/signoff.csv::

    PASS  routing      6 of 6 items passed, 734 s
    SIGNOFF PASS lmq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The block is still not signed off, because `check_rules` fails (below).

.. list-table::
   :header-rows: 1

   * - figure
     - closure run 5
     - closure run 6
     - closure run 7
   * - setup at SS in `func`
     - +11.6 ps
     - -2.5 ps, 6 endpoints
     - +12.1 ps (`lookup_address[12]_reg` into the store-data read address of thread 2)
   * - hold, worst corner
     - +3.8 ps (FF)
     - +4.7 ps (FF)
     - +3.7 ps (FF, `ld_addr[7]`)
   * - routing markers in the final database
     - 1 (net11237)
     - 1 (net11244)
     - 0
   * - clock insertion and skew, `make check-clock`
     - 341.3 ps, 66.9 ps
     -
     - 342.0 ps, 65.9 ps
   * - clock trunk shapes on M1 to M4
     - 833
     - 819
     - 753
   * - static IR drop, VDD and VSS
     - 1.35%, 2.11%
     -
     - 1.36%, 2.15%
   * - power at SS, workload
     - 94.9 mW
     - 94.9 mW
     - 94.9 mW

Own scripts: `check_scan` (21,008 bits through 16 chains in 1,954 cycles), `check_reset_x`, `check_clock`,
`check_cells` (SLVT share below), `check_views` and the model check pass. `check_rules`::

    padding_violations 0
    reserved_track_violations 0
    FAIL check_rules: 753 clock trunk shapes on M1 to M4 away from their pins

Open
----

- Clock trunk shapes on M1 to M4 (753), as in every run since the third pass. A route of this run's global route
  from the trunk stage is recorded in Detailed route from the trunk stage.
- The ECO's route has no defence against the notch marker of closure runs 5 and 6. Its incremental global route may
  still lay a guide through the notch corner, and only the draw of this run kept the nets that it routed away from
  the notch's edge.
