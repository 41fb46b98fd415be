Antbird-LMQ release 1.0
=======================

Release 1.0 hands the `lmq` block to chip integration: the RTL and its testbench, the flow that builds the routed
block from them, and the hand-off views that `make views` writes from the final database. The block is not signed
off. The sign-off command passes on the release database, but 880 shapes of clock trunk nets lie on M1 to M4,
against the specification's rule that trunks route on M5 to M7.

The figures below come from closure run 8, one `make signoff` from an empty build folder in a fresh clone of commit
63dbb24, which ended in SIGNOFF PASS (record Closure run 8). Commit 63dbb24 changes no RTL, constraint or flow script
against f5e0d7a, the commit of closure run 7, whose figures the integration notes give (record Closure run 7). It
removes the two rows of signoff/pending that closure run 7 showed were met, records that run's figures in
runs/signoff.csv, and gathers both ECO routes' reports into the views. The later commits of the release change
documents, records and the reason of the pending row only. The global router does not repeat exactly, so the two runs
differ by a few picoseconds.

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
   :widths: 30 18 26 26

   * - figure
     - specification
     - closure run 8 (release)
     - closure run 7
   * - sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (28 checks, run again with the pending rows as released)
   * - setup at SS, `func` and `shift`
     - no violation
     - +5.8 ps and +237.6 ps
     - +12.1 ps and +224.4 ps
   * - hold at SS, TT and FF, both modes
     - no violation
     - +16.8, +10.6 and +5.2 ps
     - +11.1, +8.9 and +3.7 ps
   * - routing, DRC, LVS
     - clean
     - clean (the DRC deck on 55 of 273 windows)
     - clean
   * - clock insertion and skew, `clk`
     - 350 ps, 80 ps
     - 341.1 ps, 65.5 ps
     - 342.0 ps, 65.9 ps
   * - clock-pin slew at TT
     - 60 ps
     - 32.6 ps
     - 31.1 ps
   * - static IR drop, VDD and VSS
     - 2.5%
     - 1.35%, 2.13%
     - 1.36%, 2.15%
   * - SLVT share of cells
     - 32%
     - 14.71%
     - 14.81%
   * - clock trunk shapes on M1 to M4
     - 0
     - 880 (missed)
     - 753 (missed)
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
----------

- Clock trunk shapes on M1 to M4 (880 in the release run), the one row of signoff/pending. Four attempts have not closed it (records
  Clock trunks through the detailed route, Closure run 5 and Detailed route from the trunk stage).
- The timing ECO's first route can end with one M2 spacing marker against the notch. It did in closure runs 5, 6 and
  8, and only the second pass of run 8 cleared it, so a rebuild may end with the marker.
- The weaknesses listed in the README, among them the macro's typical-only view and the DRC deck's partial window
  coverage.

Rebuilding
----------

In a clean clone, with `build/` empty or linked to an empty folder, `make signoff` builds the block, its views and
every check in one command. It took 1 h 32 min (closure run 7) on a machine with 15 cores, with the flow at eight
threads and the route and ECO at twelve. The thread counts are part of each stage's key. Even at the same counts the global router does not repeat exactly,
so a rebuild differs in the last picoseconds and in the count of trunk shapes (records Closure run 7 and Closure run
8).
