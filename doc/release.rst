Antbird-LMQ release 1.0
=======================

Release 1.0 hands the `lmq` block to chip integration: the RTL and its testbench, the flow that builds the routed
block from them, and the hand-off views that `make views` writes from the final database. The block is not signed
off. The sign-off command passes on the release database, but 753 shapes of clock trunk nets lie on M1 to M4,
against the specification's rule that trunks route on M5 to M7.

The figures below come from closure run 7, one `make signoff` from an empty build folder in a fresh clone of commit
f5e0d7a (record Closure run 7). The release commit changes no RTL, constraint or flow script against f5e0d7a. It
removes the two rows of signoff/pending that closure run 7 showed were met, records that run's figures in
runs/signoff.csv, and gathers both ECO routes' reports into the views.

Contents
--------

- RTL of commit 87dc19a, twelve store entries per thread, one module per file, with its testbench, reference model,
  directed cases and the two Murphi models of the miss and drain protocol
- constraints for the `func` and `shift` modes, and the flow from synthesis through the timing ECO to the final
  database, driven by make
- the sign-off configuration with the locked limits and the pending list, and the project's own checks
- the specification, the interface specification, the protocol chapter, the design review and the integration notes
- the run table and run records under runs/

The views are built, not committed. `make signoff` writes them to build/views: GDS, database, DEF, netlists with and
without fill and tap cells and with supply pins, SPEF at SS and FF, SDC of each mode, the abstract LEF, Liberty models
of each mode at SS and FF with their check against the block, and the rule-check results.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - figure
     - specification
     - closure run 7
   * - sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS (28 checks, on the same build with signoff/pending as released)
   * - setup at SS, `func` and `shift`
     - no violation
     - +12.1 ps and +224.4 ps
   * - hold at SS, TT and FF, both modes
     - no violation
     - +11.1, +8.9 and +3.7 ps
   * - routing, DRC, LVS
     - clean
     - clean (the DRC deck on 55 of 273 windows)
   * - clock insertion and skew, `clk`
     - 350 ps, 80 ps
     - 342.0 ps, 65.9 ps
   * - clock-pin slew at TT
     - 60 ps
     - 31.1 ps
   * - static IR drop, VDD and VSS
     - 2.5%
     - 1.36%, 2.15%
   * - SLVT share of cells
     - 32%
     - 14.81%
   * - clock trunk shapes on M1 to M4
     - 0
     - 753 (missed)
   * - padding and reserved-track violations
     - 0
     - 0 and 0
   * - power at SS, workload
     -
     - 94.9 mW, 79.9 mW of it in the macros (estimate)
   * - die
     - 26,372.4 um2
     - 205.20 x 128.52 um, notch 102.60 x 64.26 um

Every figure that passes through a macro rests on the kit's typical-only view of `fakeregfile_32x46` and is an
estimate.

Open items
----------

- Clock trunk shapes on M1 to M4 (753), the one row of signoff/pending. Four attempts have not closed it (records
  Clock trunks through the detailed route, Closure run 5 and Detailed route from the trunk stage).
- The timing ECO's incremental global route may lay a guide through the notch corner. It left one M2 spacing marker
  against the notch in closure runs 5 and 6 and none in closure run 7, whose ECO touched no net beside the notch.
- The weaknesses listed in the README, among them the macro's typical-only view and the DRC deck's partial window
  coverage.

Rebuilding
----------

In a clean clone, with `build/` empty or linked to an empty folder, `make signoff` builds the block, its views and
every check in one command. It took 1 h 32 min on a machine with 15 cores, with the flow at eight threads and the
route and ECO at twelve. The thread counts are part of each stage's key and must stay as they are for the figures to
repeat. Even so, the global route's repair gave slightly different figures on two machines of the same kind
(record Closure run 7), so a rebuild elsewhere may differ in the last picoseconds.
