# Antbird-LMQ

Antbird-LMQ is the load miss and store buffer unit of one core of a 64-core server chip. It holds the committed stores
of eight threads until they drain to L2, forwards store bytes to younger loads of the same thread, and tracks the core's
32 outstanding load misses, merging later loads to a line into its entry and writing them back when the fill returns.
It is hardened as one flat block, `lmq`, on ASAP7 at 800 MHz, inside an L-shaped outline that leaves the upper-right
quarter to the core's L1 tag array.

![lmq after the detailed route and two timing ECO passes, closure run 13](runs/closure-13-final.png)

The block is signed off as release 1.2. Closure run 13, one `make signoff` from an empty build folder in a fresh
clone of commit ebac8b3, gave SIGNOFF PASS in 1 h 38 min, and every one of the project's own scripts passed: scan
shift, reset X, the rules (clock trunks, padding, reserved tracks), clock, cells and utilization, supply spacing, the
views and the model check. Closure run 14, a second `make signoff` of the same commit run beside it, gave the same
result with every stage database identical in bytes (record Release 1.2 rebuilds, release note Antbird-LMQ releases).
Closure runs 11 and 12 of the commit before the last grid change (d641808) had done the same, and their 0.96 um
straps were then found too close for the kit's DRC deck.

Release 1.1 (closure run 10, commit 29e9de2) does not rebuild to SIGNOFF PASS. A rebuild from a clean clone of its
release commit gave `SIGNOFF FAIL lmq (not signed off): 27 passed; failed: electrical`, with nine pins over the
320 ps slew limit at SS (worst 343.3 ps), eight at TT and FF, after its second ECO pass had resized the loads of one
buffer. Its M8 and M9 straps break the technology's wide-metal spacing, and its timing models were up to 26.1 ps
optimistic. Releases 1.0 and 1.1 stay at their tags.

The RTL is that of commit 87dc19a: frozen at 9a765f2 with twelve store entries per thread, changed after freeze for
the review of the as-built drain pipeline and register crossing (D1 to D4), and then in the structure of the CAM's
drain read for routability, with the same function. Figures that rest on the macro's model are estimates, because
the kit ships only a typical view of `fakeregfile_32x46`, which the timer derates by 10%.

## Targets and results

| target | specification | closure run 13 (release 1.2, ebac8b3) | closure run 10 (release 1.1, 29e9de2) | by |
|---|---|---|---|---|
| lookups per 1,000 cycles | 1000 | 1000 | 1000 | sign-off bench, run `workload` |
| commits per 1,000 cycles | 1000 | 1000 (and 1000 for one thread that loads and stores every cycle, case `drain_one_thread_loads`) | 1000 | sign-off bench |
| fill beats per 1,000 cycles | 1000 | 1000 | 1000 | sign-off bench, run `workload` |
| load to forwarded data | at most 5 cycles | 4 cycles | 4 cycles | sign-off bench, run `workload` |
| coverage of lines and branches | 90% | 100% of lines, 98.3% of branches | the same | sign-off coverage |
| mutants caught | 85%, 70% in control | 30 of 30, 20 of 20 in control | the same | sign-off mutants |
| placed cells | about 50,000 | 56,744 placed (51,610 without buffers and ties), 60,089 in the final database | 56,744 and 59,918 | flow reports |
| starting utilization | 50% | 57.3% placed, 60.4% in the final database | 57.3%, 60.3% | flow reports, `check_cells` |
| die area | at most 26,372.4 um2 | 26,372.3 um2 (205.20 x 128.52 um, notch 102.60 x 64.26 um) | the same | sign-off goals |
| SLVT share of cells | at most 32% | 14.66% | 14.69% | `check_cells` |
| setup at 1.25 ns, SS, 5% OCV | no violation | +15.4 ps in `func`, +237.1 ps in `shift` | +4.8 ps, +240.0 ps | sign-off slack |
| hold, SS, TT and FF | no violation | +4.1 ps at FF, +9.7 ps at TT, +10.2 ps at SS, in both modes | +4.5, +10.2 and +14.8 ps | sign-off slack |
| clock-pin slew at TT | 60 ps | 34.4 ps | 34.0 ps | sign-off clocks |
| clock skew over every sink | 80 ps | 63.8 ps (`clk`), 15.2 ps (`reg_clk`) on the extracted wires at SS | 53.7 ps, 17.3 ps | `check_clock` |
| clock insertion delay | 350 ps | 338.5 ps (`clk`), 138.1 ps (`reg_clk`) | 333.8 ps, 142.3 ps | `check_clock` |
| port budgets and uncertainty in the SDC | as specified | 23 of 23 items pass; port-register skew 25.0 ps against 62.5 ps | 23 of 23; 21.6 ps | sign-off sdc, clocks |
| register-port crossings | listed by scheme | 110 crossings, none unlisted | the same | sign-off crossings |
| slew, capacitance and fanout | Liberty limits | no pin over; worst slew 287.1 ps against 320 ps (10.3% under), capacitance 21.7% under | worst slew 319.4 ps | sign-off electrical, ECO check |
| detailed routing | no violation | 0 after the block's route (iteration 7), after each ECO route and in the final database | 0 | flow, sign-off routing |
| clock trunks on M5 to M7 | zero violations | 0 trunk shapes on M1 to M4 away from their pins (882 trunk nets) | 0 (878 trunk nets) | `check_rules` |
| one site of padding | zero violations | 0 | 0 | `check_rules` |
| one track in five on M6 and M7 reserved | zero violations | 0 of 4,695,031 shapes on a reserved track, no reserved track in the routing grid | 0 of 5,033,121 | `check_rules` |
| static IR drop | 2.5% per rail | 1.46% on VDD (9.21 mV), 1.93% on VSS (12.2 mV), each macro at the kit view's own power (about 4.4 mW) | 1.35%, 2.12% | sign-off ir |
| supply spacing, minimum width, MAXWIDTH | the technology's rules | 0 pairs: the LEF's table and the deck's M8.S.8 and M9.S.8 met by 0.88 um straps 1.04 um apart | 35 pairs at 0.32 um | `check_spacing` |
| DRC, LVS, antennas | clean | DRC pass in five draws of 55 of the 273 windows (default and seeds 1 to 4), about 155 windows in all, no M8.S.8 or M9.S.8 marker; LVS pass; antennas not judged (the kit has no antenna rules) | DRC pass in one draw | sign-off drc, lvs |
| timing models against the block | not optimistic | every compared figure the block's or up to 3.3 ps more pessimistic | up to 26.1 ps optimistic | `make model-check` |
| repeatability | (own) | closure run 14 of the same commit: every stage database and view identical (the GDS but for its time stamps) | not shown; a rebuild failed sign-off | `scripts/compare_runs.sh` |
| power at SS, workload | (estimate) | 94.8 mW, 79.9 mW of it in the 18 macros | 94.9 mW | sign-off power |

## Status

Closed:
- The specification (`doc/lmq.rst`), the interface specification (`doc/interface.rst`), the protocol chapter
  (`doc/protocol.rst`) and the design review table (`doc/design_review.rst`), with the plan's review, the second
  review's four cases, the review of the as-built drain pipeline and register crossing (D1 to D5) and the review of
  release 1.1 (H1 to H3).
- Two Murphi models of the miss and drain protocol (`make model`); each counterexample they found is a bench case.
- The full-size RTL with twelve store entries per thread (RTL 87dc19a). D1 to D4 each have a bench case.
- A self-checking testbench with a transaction-level reference model. Every bench run passes, every drawn mutant is
  caught, and coverage runs in CI. `make sim-jitter` runs the reset cases with each synchronizer taking a change one
  cycle late at random.
- The flow: constraints for `func` and `shift`, synthesis, the L-shaped floorplan, macro and pin placement, the power
  grid with a grid of its own over each macro, scan swap and stitching of 16 chains, the store CAM placed as a designed
  array (`flow/lmq/cam_place.tcl`), the clock tree, resistance-aware global routing with repair, the detailed route and
  a timing ECO in two passes on the extracted wires of the routed database (`make flow-eco`).
- Closure to the sign-off command's PASS (records Closure run 2 to Closure run 10 and Release 1.2 rebuilds): routing,
  setup and hold in both modes, slew and clock-pin slew, clock insertion and skew, IR drop, DRC and LVS.
- The clock trunk rule (record Clock trunks kept by the trunk stage, the fifth attempt): the trunk stage
  (`make flow-trunks`) routes the trunk nets alone on M5 to M7, routes again every trunk with a real violation, and
  copies the wires to FIXED wiring with their patches, checked against the DEF; the detailed route of every other
  net starts from it. Closure runs 10 to 14 have no trunk shape on M1 to M4 away from the trunks' pins, and
  sign-off's routing, DRC and LVS pass on them. signoff/pending is empty.
- Repeatable runs: `optimize_mirroring`, which visited nets of equal wire length in the order of their memory
  addresses, is gone from the flow. Two whole runs of commit ebac8b3 (closure runs 13 and 14), and before them two
  of d641808 (closure runs 11 and 12), gave databases identical in bytes at every stage, the same views (the GDS
  differs only in its time stamps) and the same sign-off figures (`scripts/compare_runs.sh`, record Release 1.2
  rebuilds).
- Electrical margin: slew and capacitance are repaired to 10% under Liberty's limits from the global route on, and
  each ECO pass checks slew, capacitance and fanout at SS, TT and FF in both modes on its own route and extraction
  (`flow/electrical.tcl`) and stops the build with the pins named (`make electrical-test` sees it stop). The ECO
  repairs setup to 15 ps and hold to 8 ps. A route of an ECO pass that the router stops with DRT-1231 starts again
  in a new session from a copy of the block written before it.
- Timing models with the block's OCV and a one-sided model check (`make model-check`, `make model-check-test`).
- Supply spacing: `check_spacing` holds every supply shape of the block on each routing layer (core grid, macro
  grids, repair straps and via metal) to the technology LEF's spacing table by width and parallel run, its minimum
  width and MAXWIDTH, and M8 and M9 to the kit deck's 1.0 um beside any edge of 1.0 um or more. It stands in for
  the supply-to-supply rules that the sign-off command leaves out: its routing check leaves supply spacing to its
  DRC, and the deck's M8.S.8 and M9.S.8 are among the rules that DRC does not judge. It fails on release 1.1's grid
  (35 pairs at 0.32 um), on closure run 11's (35 pairs at 0.96 um) and on a damaged copy (`make check-spacing-test`),
  and passes on release 1.2's.
- `make signoff` from an empty build folder gives SIGNOFF PASS and every own script passes (closure runs 13 and 14 of
  ebac8b3, the release 1.2 runs).
- CI passed in 593 s at the landing of commit e1ddfef, within the 20 minutes it aims at.
- Hand-off views built by `make views` from the final database (see Hand-off views), the integration notes and the
  release note (figures of closure run 13), and the tags `release-1.0`, `release-1.1` and `release-1.2`.

Open: nothing of the specification's targets.

Known weaknesses:
- Sign-off's routing check found one M5 corner-spacing marker between a FIXED trunk and a signal net on closure run
  9's route that the router never reports, in either wiring type (record Clock trunks kept by the trunk stage).
  Closure runs 10 to 12 have none, but the flow has no defence.
- The ECO's hold repair to 8 ps reads +4.1 ps at FF in sign-off (input `st_data[29]` to the store data's first
  register), so the flow's figure and sign-off's differ by about 4 ps on that path. Sign-off is the judge.
- Both ECO passes of closure runs 11 to 14 met the router's DRT-1231 or the repair's RSZ-0074, on the same pins:
  the first pass's route needed a second session, and the second pass's repair of slew after sizing stopped and was
  left out (record Release 1.2 rebuilds). The electrical check after the route passed.
- Repeatability rests on two runs on one machine at fixed thread counts (eight for the flow, twelve for the route
  and ECO). A machine of another kind or another thread count is expected to give another layout.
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
  own timing of each arc. On closure run 11's final database every figure that `make model-check` compares is the
  block's or at most 3.3 ps above it (table in `build/views/model_check.txt`, copied into the integration notes). Their
  clock-to-output arcs are late arrivals only. OpenROAD's global router widens the abstract's
  obstructions enough to close its reserved-track slots (record Hand-off views of closure run 2).
- The two bank rows of macros stand 2.64 um apart, so one cell row sits between their halos, powered by a thin M8
  repair strap. Its VSS feed is the worst point of the block's drop.
- The sign-off DRC runs on a fifth of the die's windows. Five draws on closure run 13 (the default and seeds 1 to 4)
  covered about 155 of the 273 windows together, and the notch's windows hold no layout.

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
| `scripts/compare_runs.sh A B` | two flow folders compared stage by stage, in bytes and then by DEF section |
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
| `scripts/` | the floorplan and flow checks, the own sign-off scripts (scan shift, reset X, rules, clock, cells, supply spacing, views), the model check, the run comparison, the per-layer drop study and the CI summary |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, protocol chapter, design review, integration notes and release note |
| `runs/` | the run table and the records of runs that decided something |
