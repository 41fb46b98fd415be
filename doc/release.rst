Antbird-LMQ releases
====================

Release 1.2
-----------

Release 1.2 hands the `lmq` block to chip integration again, with the three faults of release 1.1 fixed (design
review, Review of release 1.1). One `make signoff` from an empty build folder in a fresh clone of commit ebac8b3,
closure run 13, ended in SIGNOFF PASS, and every one of the project's own scripts passed: scan shift, reset X, the
rules (clock trunks on M5 to M7, padding, reserved tracks), clock, cells and utilization, supply spacing, the views
and the model check. Closure run 14, a second `make signoff` of the same commit, gave databases identical in bytes at
every stage (record Release 1.2 rebuilds). The commits after ebac8b3 change documents, records and runs/signoff.csv
(written by `signoff run --record` on closure run 13's build) only.

What changed since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Runs repeat. Detailed placement no longer runs `optimize_mirroring`, which visited nets of equal wire length in
  the order of their addresses in memory. Two runs of one commit now give the same database at every stage.
- Slew and capacitance are repaired to 10% under Liberty's limits from the global route on, and each ECO pass checks
  slew, capacitance and fanout at SS, TT and FF in both modes on its own route and extraction, and stops the build
  with the pins named. The ECO repairs setup to 15 ps and hold to 8 ps. Its route runs in a session of its own, which
  a stop of the router (DRT-1231) restarts from a copy of the block written before the route.
- The M8 and M9 straps are 0.88 um wide with 1.04 um between VDD and VSS, on the centres of the 1.6 um straps of
  release 1.1, which stood 0.32 um apart against the technology's wide-metal spacing. `check_spacing` holds every
  supply shape to the technology LEF's spacing table, minimum width and MAXWIDTH, and M8 and M9 to the kit deck's
  1.0 um beside any edge of 1.0 um or more.
- The timing models carry the block's OCV, and the model check fails a model more optimistic than the block.

The RTL, the constraints and every target are those of releases 1.0 and 1.1. Release 1.1 does not rebuild to SIGNOFF
PASS: a rebuild from a clean clone of its release commit ended with nine pins over the slew limit.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - figure
     - specification
     - closure run 13 (release 1.2)
     - closure run 10 (release 1.1)
   * - sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks), and in closure run 14
     - SIGNOFF PASS (29 checks); a rebuild failed
   * - own scripts
     - pass
     - all pass, `check_spacing` among them
     - pass; `check_spacing` fails (35 pairs)
   * - setup at SS, `func` and `shift`
     - no violation
     - +15.4 ps and +237.1 ps
     - +4.8 ps and +240.0 ps
   * - hold at SS, TT and FF, both modes
     - no violation
     - +10.2, +9.7 and +4.1 ps
     - +14.8, +10.2 and +4.5 ps
   * - worst slew at SS against 320 ps
     - no pin over
     - 287.1 ps (10.3% under)
     - 319.4 ps (0.2% under)
   * - routing, DRC, LVS
     - clean
     - clean (DRC in five draws of 55 of 273 windows)
     - clean (one draw)
   * - clock insertion and skew, `clk`
     - 350 ps, 80 ps
     - 338.5 ps, 63.8 ps
     - 333.8 ps, 53.7 ps
   * - clock-pin slew at TT
     - 60 ps
     - 34.4 ps
     - 34.0 ps
   * - static IR drop, VDD and VSS
     - 2.5%
     - 1.46%, 1.93%
     - 1.35%, 2.12%
   * - M8 and M9 straps, width and gap
     - the technology's spacing
     - 0.88 um, 1.04 um
     - 1.6 um, 0.32 um (missed)
   * - timing models against the block
     - not optimistic
     - the block's or up to 3.3 ps pessimistic
     - up to 26.1 ps optimistic
   * - SLVT share of cells
     - 32%
     - 14.66%
     - 14.69%
   * - clock trunk shapes on M1 to M4, padding and reserved-track violations
     - 0
     - 0, 0 and 0
     - 0, 0 and 0
   * - power at SS, workload
     -
     - 94.8 mW, 79.9 mW of it in the macros (estimate)
     - 94.9 mW
   * - die
     - 26,372.4 um2
     - 205.20 x 128.52 um, notch 102.60 x 64.26 um
     - the same

Every figure that passes through a macro rests on the kit's typical-only view of `fakeregfile_32x46` and is an
estimate.

Open items
~~~~~~~~~~

None of the specification's targets is open. The weaknesses listed in the README stand, among them:

- the macro's typical-only view, and the DRC deck's sampling of a fifth of the windows in each draw;
- the M5 corner-spacing marker between a FIXED trunk and a signal net that sign-off found on closure run 9's route
  and that the router does not report; no later run has it, but the flow has no defence;
- both ECO passes meet a stop of the router (DRT-1231) or of the repair (RSZ-0074) on the same pins, which the flow
  restarts or leaves out, with the electrical check after each route as the judge;
- the hold margin at FF, +4.1 ps in sign-off against the ECO's 8 ps target;
- repeatability shown on one machine at the flow's fixed thread counts.

Rebuilding
~~~~~~~~~~

In a clean clone, with `build/` empty or linked to an empty folder, `make signoff` builds the block, its views and
every check in one command. Closure runs 13 and 14 took 1 h 38 min each, side by side on a machine with 15 cores, with
the flow at eight threads and the route and ECO at twelve. The thread counts are part of each stage's key, and the
runs repeat at those counts on this machine. Releases 1.0 and 1.1 stay buildable from their tags with their own flows.

Release 1.1
-----------

Release 1.1 hands the signed-off `lmq` block to chip integration: the RTL and its testbench, the flow that builds the
routed block from them, and the hand-off views that `make views` writes from the final database. One `make signoff`
from an empty build folder in a fresh clone of commit 29e9de2, closure run 10, ended in SIGNOFF PASS, and every
one of the project's own scripts passed: scan shift, reset X, the rules (clock trunks on M5 to M7, padding, reserved
tracks), clock, cells and utilization, and the views (record Closure run 10). signoff/pending is empty. The
commits after 29e9de2 change documents, records, runs/signoff.csv (written by `signoff run --record` on the run's
build) and signoff/pending (the row of the trunk rule, removed) only. A later rebuild from a clean clone of its release commit
ended in SIGNOFF FAIL on nine slew pins (section Release 1.2).

What changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 (tag `release-1.0`, closure run 8 at commit 63dbb24) passed the sign-off command, but 880 shapes of clock
trunk nets lay on M1 to M4 against the specification's rule. Release 1.1 closes that rule (record Clock trunks kept
by the trunk stage):

- The trunk stage routes the trunk nets alone on M5 to M7 and the detailed route of every other net starts from it.
  The stage's copy to FIXED wiring now keeps each wire's patches (checked against the DEF), its M4 islands let a trunk
  leave a pair of M5 straps on M4, and its second run routes again every trunk with a real violation.
- A band of 0.108 um on M2 and M3 along the notch's inner edges is part of the floorplan, against the notch marker
  that the routes had left in closure runs 5, 6, 8 and 9.
- The scan stitch removes unused tie cells in name order; it followed memory addresses before, so runs differed from
  the stitched placement on.

The RTL, the constraints and every target are those of release 1.0.

Contents
~~~~~~~~

- RTL of commit 87dc19a, twelve store entries per thread, one module per file, with its testbench, reference model,
  directed cases and the two Murphi models of the miss and drain protocol
- constraints for the `func` and `shift` modes, and the flow from synthesis through the trunk stage, the detailed
  route and the timing ECO to the final database, driven by make
- the sign-off configuration with the locked limits and the (empty) pending list, and the project's own checks
- the specification, the interface specification, the protocol chapter, the design review and the integration notes
- the run table and run records under runs/

The views are built, not committed. `make signoff` writes them to build/views: GDS, database, DEF, netlists with and
without fill and tap cells and with supply pins, SPEF at SS and FF, SDC of each mode, the abstract LEF, Liberty models
of each mode at SS and FF with their check against the block, and the rule-check results.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - figure
     - specification
     - closure run 10 (release 1.1)
     - closure run 8 (release 1.0)
   * - sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (29 checks)
   * - own scripts
     - pass
     - all pass
     - `check_rules` fails (trunk shapes)
   * - setup at SS, `func` and `shift`
     - no violation
     - +4.8 ps and +240.0 ps
     - +5.8 ps and +237.6 ps
   * - hold at SS, TT and FF, both modes
     - no violation
     - +14.8, +10.2 and +4.5 ps
     - +16.8, +10.6 and +5.2 ps
   * - routing, DRC, LVS
     - clean
     - clean (the DRC deck on 55 of 273 windows)
     - clean
   * - clock insertion and skew, `clk`
     - 350 ps, 80 ps
     - 333.8 ps, 53.7 ps
     - 341.1 ps, 65.5 ps
   * - clock-pin slew at TT
     - 60 ps
     - 34.0 ps
     - 32.6 ps
   * - static IR drop, VDD and VSS
     - 2.5%
     - 1.35%, 2.12%
     - 1.35%, 2.13%
   * - SLVT share of cells
     - 32%
     - 14.69%
     - 14.71%
   * - clock trunk shapes on M1 to M4
     - 0
     - 0
     - 880 (missed)
   * - padding and reserved-track violations
     - 0
     - 0 and 0
     - 0 and 0
   * - power at SS, workload
     -
     - 94.9 mW, 79.9 mW of it in the macros (estimate)
     - 94.9 mW
   * - die
     - 26,372.4 um2
     - 205.20 x 128.52 um, notch 102.60 x 64.26 um
     - the same

Every figure that passes through a macro rests on the kit's typical-only view of `fakeregfile_32x46` and is an
estimate.

Open items
~~~~~~~~~~

None of the specification's targets is open. The weaknesses listed in the README stand, among them:

- the macro's typical-only view and the DRC deck's partial window coverage;
- one M5 corner-spacing marker between a FIXED trunk and a signal net that sign-off found on closure run 9's route and
  that the router does not report; closure run 10 has none, but a rebuild can meet it;
- the worst slew of closure run 10, 319.4 ps against 320 ps;
- no second whole run of one commit has shown that the flow now repeats.

Rebuilding
~~~~~~~~~~

In a clean clone, with `build/` empty or linked to an empty folder, `make signoff` builds the block, its views and
every check in one command. It took 1 h 36 min (closure run 10) on a machine with 15 cores, with the flow at eight
threads and the route and ECO at twelve. The thread counts are part of each stage's key. Release 1.0 stays
buildable from its tag with its own flow.
