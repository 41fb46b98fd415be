# Antbird-LMQ

Antbird-LMQ is the load miss and store buffer unit of one core of a 64-core server chip. It holds the committed stores
of eight threads until they drain to L2, forwards store bytes to younger loads of the same thread, and tracks the core's
32 outstanding load misses, merging later loads to a line into its entry and writing them back when the fill returns.
It is hardened as one flat block, `lmq`, on ASAP7 at 800 MHz, inside an L-shaped outline that leaves the upper-right
quarter to the core's L1 tag array.

![lmq after the detailed route and two timing ECO passes, closure run 10](runs/closure-10-final.png)

The block is signed off. Closure run 10, one `make signoff` from an empty build folder in a fresh clone of commit
29e9de2, gave SIGNOFF PASS within the run in 1 h 36 min, and every one of the project's own scripts passed: scan
shift, reset X, the rules (clock trunks, padding, reserved tracks), clock, cells and utilization, and the views
(record Closure run 10). It is the run of release 1.1 (release note Antbird-LMQ release 1.1). Release 1.0, closure
run 8 at commit 63dbb24, passed the sign-off command but left 880 clock-trunk shapes on M1 to M4; the trunk stage
that closed that rule is recorded in Clock trunks kept by the trunk stage. The RTL is that of commit 87dc19a: frozen
at 9a765f2 with twelve store entries per thread, changed after freeze for the review of the as-built drain pipeline
and register crossing (D1 to D4), and then in the structure of the CAM's drain read for routability, with the same
function. Figures that rest on the macro's model are estimates, because the kit ships only a typical view of
`fakeregfile_32x46`, which the timer derates by 10%.

## Targets and results

| target | specification | closure run 10 (release 1.1, 29e9de2) | closure run 8 (release 1.0, 63dbb24) | by |
|---|---|---|---|---|
| lookups per 1,000 cycles | 1000 | 1000 | 1000 | sign-off bench, run `workload` |
| commits per 1,000 cycles | 1000 | 1000 (and 1000 for one thread that loads and stores every cycle, case `drain_one_thread_loads`) | 1000 | sign-off bench |
| fill beats per 1,000 cycles | 1000 | 1000 | 1000 | sign-off bench, run `workload` |
| load to forwarded data | at most 5 cycles | 4 cycles | 4 cycles | sign-off bench, run `workload` |
| coverage of lines and branches | 90% | 100% of lines, 98.3% of branches | the same | sign-off coverage |
| mutants caught | 85%, 70% in control | 30 of 30, 20 of 20 in control | the same | sign-off mutants |
| placed cells | about 50,000 | 56,744 placed (51,610 without buffers and ties), 59,918 in the final database | 56,744 and 59,919 | flow reports |
| starting utilization | 50% | 57.3% placed, 60.3% in the final database | the same | flow reports, `check_cells` |
| die area | at most 26,372.4 um2 | 26,372.3 um2 (205.20 x 128.52 um, notch 102.60 x 64.26 um) | the same | sign-off goals |
| SLVT share of cells | at most 32% | 14.69% | 14.71% | `check_cells` |
| setup at 1.25 ns, SS, 5% OCV | no violation | +4.8 ps in `func`, +240.0 ps in `shift` | +5.8 ps, +237.6 ps | sign-off slack |
| hold, SS, TT and FF | no violation | +4.5 ps at FF, +10.2 ps at TT, +14.8 ps at SS, in both modes | +5.2, +10.6 and +16.8 ps | sign-off slack |
| clock-pin slew at TT | 60 ps | 34.0 ps | 32.6 ps | sign-off clocks |
| clock skew over every sink | 80 ps | 53.7 ps (`clk`), 17.3 ps (`reg_clk`) on the extracted wires at SS | 65.5 ps, 15.4 ps | `check_clock` |
| clock insertion delay | 350 ps | 333.8 ps (`clk`), 142.3 ps (`reg_clk`) | 341.1 ps, 139.6 ps | `check_clock` |
| port budgets and uncertainty in the SDC | as specified | 23 of 23 items pass; port-register skew 21.6 ps against 62.5 ps | 23 of 23; 24.9 ps | sign-off sdc, clocks |
| register-port crossings | listed by scheme | 110 crossings, none unlisted | the same | sign-off crossings |
| slew, capacitance and fanout | Liberty limits | no pin over (worst slew 319.4 ps against 320 ps) | no pin over | sign-off electrical |
| detailed routing | no violation | 0 after the block's route (iteration 15), after each ECO route and in the final database | 0 after the route; the first ECO route left one M2 marker at the notch, which the second pass cleared | flow, sign-off routing |
| clock trunks on M5 to M7 | zero violations | 0 trunk shapes on M1 to M4 away from their pins (878 trunk nets) | 880: missed | `check_rules` |
| one site of padding | zero violations | 0 | 0 | `check_rules` |
| one track in five on M6 and M7 reserved | zero violations | 0 of 5,033,121 shapes on a reserved track, no reserved track in the routing grid | 0 of 5,098,068 | `check_rules` |
| static IR drop | 2.5% per rail | 1.35% on VDD, 2.12% on VSS, each macro at the kit view's own power (about 4.4 mW) | 1.35%, 2.13% | sign-off ir |
| DRC, LVS, antennas | clean | DRC pass (the deck on 55 of 273 windows); LVS pass; antennas not judged (the kit has no antenna rules) | the same | sign-off drc, lvs |
| power at SS, workload | (estimate) | 94.9 mW, 79.9 mW of it in the 18 macros | the same | sign-off power |

## Status

Closed:
- The specification (`doc/lmq.rst`), the interface specification (`doc/interface.rst`), the protocol chapter
  (`doc/protocol.rst`) and the design review table (`doc/design_review.rst`), with the plan's review, the second
  review's four cases and the review of the as-built drain pipeline and register crossing (D1 to D5).
- Two Murphi models of the miss and drain protocol (`make model`); each counterexample they found is a bench case.
- The full-size RTL with twelve store entries per thread (RTL 87dc19a). D1 to D4 each have a bench case.
- A self-checking testbench with a transaction-level reference model. Every bench run passes, every drawn mutant is
  caught, and coverage runs in CI. `make sim-jitter` runs the reset cases with each synchronizer taking a change one
  cycle late at random.
- The flow: constraints for `func` and `shift`, synthesis, the L-shaped floorplan, macro and pin placement, the power
  grid with a grid of its own over each macro, scan swap and stitching of 16 chains, the store CAM placed as a designed
  array (`flow/lmq/cam_place.tcl`), the clock tree, resistance-aware global routing with repair, the detailed route and
  a timing ECO in two passes on the extracted wires of the routed database (`make flow-eco`).
- Closure to the sign-off command's PASS (records Closure run 2 to Closure run 10): routing, setup and hold in both
  modes, slew and clock-pin slew, clock insertion and skew, IR drop, DRC and LVS.
- The clock trunk rule (record Clock trunks kept by the trunk stage, the fifth attempt): the trunk stage
  (`make flow-trunks`) routes the trunk nets alone on M5 to M7, routes again every trunk with a real violation, and
  copies the wires to FIXED wiring with their patches, checked against the DEF; the detailed route of every other
  net starts from it. Closure run 10 has no trunk shape on M1 to M4 away from the trunks' pins, and sign-off's
  routing, DRC and LVS pass on it. signoff/pending is empty.
- `make signoff` from an empty build folder gives SIGNOFF PASS and every own script passes (closure run 10).
- CI passed in 593 s at the landing of commit e1ddfef, within the 20 minutes it aims at.
- Hand-off views built by `make views` from the final database (see Hand-off views), the integration notes and the
  release note (figures of closure run 10), and the tags `release-1.0` and `release-1.1`.

Open: nothing of the specification's targets.

Known weaknesses:
- Sign-off's routing check found one M5 corner-spacing marker between a FIXED trunk and a signal net on closure run
  9's route that the router never reports, in either wiring type (record Clock trunks kept by the trunk stage).
  Closure run 10 has none, but the flow has no defence, so a rebuild can meet it.
- The worst slew of closure run 10 is 319.4 ps against the limit of 320 ps at SS (`output10341/A`), a margin that
  a rebuild may not keep.
- The notch marker of the ECO's routes (closure runs 5, 6 and 8) and of closure run 9's route is answered by a band
  of 0.108 um on M2 and M3 along the notch in the floorplan; closure run 10 is the only whole run with it.
- Runs up to closure run 8 did not repeat: the scan stitch removed unused tie cells in the order of their handles'
  memory addresses, and closure runs 7 and 8 parted there (700,850 against 700,881 um at the global route). The
  stitch now goes by name, and two stitch runs gave byte-identical databases, but no whole run has been repeated
  since (record Clock trunks kept by the trunk stage).
- The protocol models were written alongside the RTL of the miss table, merge list and fill units, not before it. They
  leave out ECC, thread enables, resets, the writeback queue and the drain watermark (see the chapter Miss and drain
  protocol), and with one store in flight they cannot check that the load's thread steps aside only while another
  thread can be picked.
- The bench cannot see the drain's reads, so rule 2b keeps a bound rather than an exact outcome, and the interface says
  so. The watermark priority is judged only in steady windows, and the drain-rate check skips ten cycles after each
  allocation.
- The synchronizer jitter model is bound into the bench only under `make sim` and `make sim-jitter` (in CI): the
  sign-off design check refuses a bind into the design, so no sign-off check runs with it. It only delays a change by
  one cycle and never lets two changes resolve in the other order.
- The D4 case passes on RTL 9a765f2 too: with `reg_clk` at 10 ns a request toggle is applied at least five `clk`
  cycles before the next `reg_clk` edge, and the race appeared only with a 5 ns `reg_clk`, outside the specification.
- The register crossing relies on `clk` being several times faster than `reg_clk`.
- Macro timing rests on the kit's typical view, derated by 10%, so every figure through the macros is an estimate.
- OpenROAD's `write_timing_model` drops every derate, so the hand-off's timing models take their OCV from the block's
  own timing of each arc. On closure run 10's final database every figure that `make model-check` compares is the
  block's or at most 3.2 ps above it (table in `build/views/model_check.txt`, copied into the integration notes). Their
  clock-to-output arcs are late arrivals only. OpenROAD's global router widens the abstract's
  obstructions enough to close its reserved-track slots (record Hand-off views of closure run 2).
- The two bank rows of macros stand 2.64 um apart, so one cell row sits between their halos, powered by a thin M8
  repair strap. The M8 and M9 straps keep 0.32 um between VDD and VSS, where the technology LEF's wide-metal rule asks
  1.0 um. The sign-off DRC of closure run 10 did not flag it, but its deck ran on 55 of the die's 273 windows.

## Hand-off views

`make views`, which `make signoff` runs, writes the views of the final database to `build/views`. None of them is
committed.

| view | files in `build/views` |
|---|---|
| layout | `lmq.gds` (the kit's cells merged; the macro's cell is empty, because the kit has no layout of it), `lmq.odb`, `lmq.def` |
| netlists | `lmq.v`, `lmq_physical.v` (with fill and tap cells), `lmq_pg.v` (with supply pins, as LVS reads it) |
| parasitics | `lmq_SS.spef`, `lmq_FF.spef` (one extraction, because the kit has one set of rules) |
| constraints | `lmq_func.sdc`, `lmq_shift.sdc`, with the port budgets, as signed off |
| abstract | `lmq.lef`: the L outline, pins on their edges, obstructions on M1 to M7 with the reserved M6 and M7 tracks open, power pins on M9 |
| timing models | `lmq_func_SS.lib`, `lmq_func_FF.lib`, `lmq_shift_SS.lib`, `lmq_shift_FF.lib`, and `model_check.txt`, the models against the block's own timing |
| rule-check results | `reports/`: the sign-off report and its DRC and routing markers, the router's reports of the block's route and of both ECO routes, and the own scripts' logs |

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
| `make flow-cts`, `make flow-grt`, `make flow-trunks`, `make flow-route`, `make flow-final` | clock tree, global route with repair, the clock trunks routed alone on M5 to M7 with FIXED wiring, the detailed route of every other net from there and fill, the final database with GDS and views |
| `make flow-eco` | the timing ECO on the routed database in two passes, the second on the first one's routed result; `make flow-final` takes the final database from the second pass (`FLOW_FINAL_FROM = eco` takes the first, `route` the routed database) |
| `make views` | the hand-off views in `build/views` (record Hand-off views of closure run 2): GDS, DEF, abstract LEF, netlists, SPEF, SDC and timing models of each mode at SS and FF, the model checked against the block (`make model-check`), and the sign-off's rule-check results |
| `make check-views`, `make check-views-test` | the check of the views (in `make checks`), and the check on a damaged copy |
| `make checks`, `make checks-test` | the project's own sign-off scripts on the final database, and each on its bad input |
| `make signoff` | the whole flow, `signoff run signoff/lmq.toml`, then the project's own scripts |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make ci` | what `.ci/run` runs: `test`, `sim-jitter` and the flow through global placement side by side, then `signoff run --early` and the placed database's checks |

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
| `scripts/` | the floorplan and flow checks, the own sign-off scripts (scan shift, reset X, rules, clock, cells, views), the model check and the CI summary |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, protocol chapter, design review, integration notes and release note |
| `runs/` | the run table and the records of runs that decided something |
