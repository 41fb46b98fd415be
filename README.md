# Antbird-LMQ

Antbird-LMQ is the load miss and store buffer unit of one core of a 64-core server chip. It holds the committed stores
of eight threads until they drain to L2, forwards store bytes to younger loads of the same thread, and tracks the core's
32 outstanding load misses, merging later loads to a line into its entry and writing them back when the fill returns.
It is hardened as one flat block, `lmq`, on ASAP7 at 800 MHz, inside an L-shaped outline that leaves the upper-right
quarter to the core's L1 tag array.

![lmq after detailed routing (two router iterations), run third-pass-final](runs/third-pass-final.png)

The block is not signed off. The RTL was frozen at commit 9a765f2 (twelve store entries per thread) and changed once
after freeze for the review of the as-built drain pipeline and register crossing (RTL of commit 6ae347c). The L outline
is fixed at 205.20 x 128.52 um. The third pass carried the design to GDS and through the whole sign-off run, with a
detailed route stopped after two iterations over a congested CAM. Closure run 1 places the CAM as a designed array and
builds a grid over each macro; its detailed route runs without a cap and was not finished at this commit (see Status
and `signoff/pending`).

## Targets and results

Figures come from the run named in the last column. Runs `third-pass-*` are the flow of commit a0db83e (RTL 9a765f2)
in `build/flow/main`, and `signoff third-pass` is `signoff run signoff/lmq.toml` on its final database and GDS.
`signoff ir-kit-power` is `signoff run signoff/lmq.toml --only ir` on the same database with the limits of 34c66e9.
Runs `closure-1-*` are the flow of this commit's RTL (6ae347c) through global routing, and `make test` names the test
command run on this commit.
Figures that rest on the macros' model are estimates: the kit ships only a typical view of `fakeregfile_32x46`, which
the timer derates by 10%.

| target | specification | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles | 1000 | 1000 | signoff bench, run `workload`, `make test` |
| commits per 1,000 cycles | 1000 | 1000 (and 1000 for one thread that loads and stores every cycle, case `drain_one_thread_loads`) | signoff bench, `make test` |
| fill beats per 1,000 cycles | 1000 | 1000 | signoff bench, run `workload`, `make test` |
| load to forwarded data | at most 5 cycles | 4 cycles | signoff bench, run `workload`, `make test` |
| coverage of lines and branches | 90% | 100% of lines, 98.3% of branches | signoff coverage, `make test` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | signoff mutants, `make test` |
| placed cells | about 50,000 | 54,536 placed (47,696 without buffers and ties), 57,969 after the global route's repair, 12 store entries per thread | `closure-1-place`, `closure-1-grt` |
| starting utilization | 50% | 50.2% at the floorplan, 57.5% placed, 60.6% after the global route's repair | `closure-1-place`, `closure-1-grt` |
| SLVT share of cells | at most 32% | 12.15% by `make check-cells` | `third-pass-final` |
| setup at 1.25 ns, SS, 5% OCV | no violation | -182 ps, 205 endpoints (match stage into the store-data read address) | signoff third-pass |
| hold, SS, TT and FF | no violation | -16 ps at FF, 8 endpoints in `func` and 10 in `shift` | signoff third-pass |
| clock-pin slew at TT | 60 ps | 69.3 ps, 13 of 9,709 pins over | signoff third-pass |
| clock skew over every sink | 80 ps | 110.7 ps by `make check-clock` with wires estimated from placement (102.6 ps on the extracted wires of `third-pass-final`): missed | `closure-1-grt` |
| clock insertion delay | 350 ps | 426.7 ps by `make check-clock` with wires estimated from placement (387.4 ps on the extracted wires of `third-pass-final`): missed | `closure-1-grt` |
| port budgets and uncertainty in the SDC | as specified | 23 of 23 sdc items pass | signoff third-pass |
| register-port crossings | listed by scheme | 6 of 6 crossing items pass | signoff third-pass |
| slew, capacitance and fanout | Liberty limits | 236 pins over the slew limit at SS (worst 0.465 ns) | signoff third-pass |
| detailed routing | no violation | 30,141 violations after two router iterations, 507 shorts in LVS (`third-pass-route`, signoff third-pass); the uncapped route of closure-1 left 71,788, 36,900, 38,005, 16,301, 11,526, 9,158, 7,682, 6,959 and 5,770 violations after iterations 0 to 8, nearly all in the CAM, and was not finished at this commit | `third-pass-route`, `closure-1-route` |
| manufacturability rules in the routed database | zero violations | padding 0 and reserved tracks 0; 1,580 clock trunk shapes on M1 to M4: missed | `make check-rules` on `third-pass-final` |
| static IR drop | 2.5% per rail | 12.3% on VDD and 12.7% on VSS at a store-data macro with the third pass's grid, each macro at the kit view's own power (signoff ir-kit-power); with the grid over each macro, 1.23% and 1.20% by the project's drop estimate on a placed block (record Power grid over the macros), not yet by sign-off | signoff ir-kit-power, record |
| DRC, LVS, antennas | clean | DRC 3,305 in 19 rules; LVS 507 shorts; antennas not judged (the kit has no antenna rules) | signoff third-pass |

## Status

Closed:
- The specification (`doc/lmq.rst`), the interface specification (`doc/interface.rst`), the protocol chapter
  (`doc/protocol.rst`) and the design review table (`doc/design_review.rst`), with the plan's review, the second
  review's four cases and the review of the as-built drain pipeline and register crossing (D1 to D5).
- Two Murphi models of the miss and drain protocol (`make model`), brought up to the drain pick of D1; each
  counterexample they found is a bench case.
- The full-size RTL with twelve store entries per thread, frozen at 9a765f2 and changed once after freeze (RTL of
  6ae347c): the load's thread steps aside at the drain pick only while another thread can be picked (D1), a
  register-domain reset sends the core nothing until the full transfer that follows it (D2), that transfer disarms an
  armed injection (D3), a write is acknowledged only after the core has applied it outside reset (D4), and the RTL
  assertions are quiet until reset has acted.
- A self-checking testbench with a transaction-level reference model. Every bench run passes, every drawn mutant is
  caught, and coverage runs in CI. Each of D1 to D3 has a case that fails on RTL 9a765f2 and passes now; the miss
  path's held-back store and the watermark priority are checked exactly. `make sim-jitter` runs the reset cases with
  each synchronizer taking a change one cycle late at random.
- The outline that 50% starting utilization gave at RTL freeze is fixed: a bounding box of 205.20 x 128.52 um
  (26,372 um2), with a notch of 102.60 x 64.26 um.
- Constraints for the `func` and `shift` modes, synthesis, the L-shaped floorplan, macro and pin placement, the power
  grid, the three manufacturability rules applied at build time, scan swap and stitching of 16 chains (ordered by clock
  gate), placement, the clock tree with repair at SS and FF, and resistance-aware global routing with repair. The
  reserved tracks are taken out of the M6 and M7 routing grid, so both routers see them as taken.
- The store CAM is placed as a designed array (`flow/lmq/cam_place.tcl`, record Designed placement of the store CAM):
  each thread's twelve entries stand as columns in a band of the left side, each entry's flops and clock gates held
  together through global placement. Every stage writes its cell area per 10 um tile.
- Each macro has a grid of its own (record Power grid over the macros): four pairs of M5 straps over its rails and
  four-cut stacks to M8, which has half the pitch it had. The project's estimate of the drop at the kit's macro power
  is 1.23% on VDD and 1.20% on VSS on a placed block.
- The register port's crossings are listed by scheme in `signoff/lmq.toml`.

Open:
- Detailed routing. The cap of two iterations is gone. On the designed CAM the router's count after its first two
  iterations hardly changed (60,121 and 28,698 against 60,734 and 30,141 in the third pass), but the violations moved
  from the middle of the upper quarter into the CAM's columns over its whole height (record Closure run 1). The
  uncapped route of closure-1, on the reviewed RTL, left 71,788 and 36,900 violations after its first two iterations,
  in the same place, and falls by a tenth to a quarter an iteration since (5,770 after iteration 8, 14 to 20 minutes
  an iteration at twelve threads); it was still running at this commit. A trial global route that held back more of M2
  to M4 over the CAM could not clear overflow, so the CAM's wire has to get shorter.
- The drain read multiplexer of the CAM was built by synthesis from cells that each pair two entries with no regard to
  place, so with the entries kept together its wires span the CAM, and the global route is 20% longer than in the
  third pass.
- The timing ECO stage cannot work on a database with router violations (its detailed route began with 1.58 million
  in the third pass), so the final database is the routed one until the route is clean (`FLOW_FINAL_FROM`). Its
  extraction now reaches the timer through a SPEF read for each loaded corner, and on the third pass's routed database
  it reads -182.3 ps of setup and -15.9 ps of hold, as sign-off did, where it read +126.1 ps on ideal wires before.
- Timing. After the global route's repair of closure-1: -46.8 ps on the drain pick (an entry's held bit to the fetch
  stage's clock gate) and -26.7 ps on the match stage into the store-data read address. The third pass's sign-off read
  -182 ps of setup, -16 ps of hold at FF and 236 slew pins at SS on its congested route.
- Clock: 426.7 ps of insertion and 110.7 ps of skew after the global route of closure-1 (wires estimated from
  placement), against 350 and 80 ps; the latest sinks are the bank's macros. The tree stage now also copies clock
  gates whose flops span more than 100 um and moves flops off level nets to a leaf buffer; on the third pass's
  placement that took the tree from 348.7 to 333.9 ps of insertion and from 66.1 to 58.7 ps of skew. Closure-1 was
  built before that change.
- Manufacturability rules: padding and reserved tracks hold, but the detailed router of the third pass left 1,580
  shapes of clock trunk nets on M1 to M4 away from their pins, and closure-1 routes the trunks the same way.
- Static IR drop by sign-off: 12.3% on VDD and 12.7% on VSS at the store-data macros with the third pass's grid
  (`signoff ir-kit-power`, each macro at the kit view's own power, about 4.4 mW, above the specification's 2.5 mW).
  The grid over each macro has not been through sign-off yet.
- The sign-off run of the third pass (`signoff third-pass`): 21 checks pass; routing, DRC, LVS, slack, clocks,
  electrical and IR fail, and each stands in `signoff/pending` with its figure. `make signoff` has not run on
  closure-1.

Known weaknesses:
- The protocol models were written alongside the RTL of the miss table, merge list and fill units, not before it. They
  leave out ECC, thread enables, resets, the writeback queue and the drain watermark (see the chapter Miss and drain
  protocol), and with one store in flight they cannot check that the load's thread steps aside only while another
  thread can be picked. Their pass now rests on a store never being picked in the cycle it is written.
- The bench cannot see the drain's reads, so rule 2b keeps a bound rather than an exact outcome, and the interface says
  so. The watermark priority is judged only in steady windows, and the drain-rate check skips ten cycles after each
  allocation.
- The synchronizer jitter model is bound into the bench only under `make sim` and `make sim-jitter` (in CI): the
  sign-off design check refuses a bind into the design, so no sign-off check runs with it. It only delays a change by
  one cycle and never lets two changes resolve in the other order.
- The D4 case passes on RTL 9a765f2 too: with `reg_clk` at 10 ns a request toggle is applied at least five `clk`
  cycles before the next `reg_clk` edge, and the race appeared only with a 5 ns `reg_clk`, outside the specification.
  A write applied before a core reset is still acknowledged during it, its value returns with the full transfer, and an
  injection it armed is cleared by the core reset, as the interface states.
- The register crossing relies on `clk` being several times faster than `reg_clk`.
- CI takes about 40 minutes (the flow through global placement alone about 30), over the 20 minutes it aims at. The
  designed CAM placement needs a lower placement density (0.53), and global placement takes about twice the
  iterations.
- Macro timing rests on the kit's typical view, derated by 10%, so every figure through the macros is an estimate.
- The two bank rows of macros stand 2.64 um apart, so one cell row sits between their halos, powered by a thin M8
  repair strap. The M8 and M9 straps keep 0.32 um between VDD and VSS, where the technology LEF's wide-metal rule asks
  1.0 um; the deck of the third pass did not flag it.

## Building

Tools the project needs: `signoff` (the project's sign-off command, 1.6d), Yosys with `read_slang`, OpenROAD, Verilator
5, Python 3, GNU make, and for the protocol models the Debian package `rumur` (`make tools` installs it). The ASAP7 kit is
read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/lmq.toml --only lock,design,bench,coverage,mutants` |
| `make sim-all`, `make sim TEST=name` | the bench runs with Verilator, outside sign-off |
| `make sim-jitter` | the reset cases with each synchronizer taking a change one cycle late at random (in CI) |
| `make model` | both Murphi models, four configurations, outside CI |
| `make flow-synth`, `make flow-place` | synthesis, and the flow through detailed placement (`build/flow/main`) |
| `make flow-cts`, `make flow-grt`, `make flow-route`, `make flow-final` | clock tree, global route with repair, detailed route and fill, the final database with GDS and views |
| `make flow-eco`, `make flow-final FLOW_FINAL_FROM=eco` | the timing ECO on the routed database, and the final database taken from it once the route is clean |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make checks`, `make checks-test` | the project's own sign-off scripts on the final database, and each on its bad input |
| `make signoff` | the whole flow, `signoff run signoff/lmq.toml`, then the project's own scripts |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make ci` | what `.ci/run` runs: `test`, the flow through global placement with its checks, and `signoff run --early` |

`build/` holds every result and is not committed; `make` rebuilds it from the committed files.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the reference model and the simulation models of the macro and the clock gate |
| `tests/cases/` | directed bench cases and the floorplan check's bad input |
| `model/` | the Murphi models |
| `constraints/` | SDC by mode, by clock and interface |
| `flow/` | the Tcl flow: setup, synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO and views |
| `scripts/` | the floorplan and flow checks, the own sign-off scripts (scan shift, reset X, rules, clock, cells) and the CI summary |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, protocol chapter and design review |
| `runs/` | the run table and the records of runs that decided something |
