# Antbird-LMQ

Antbird-LMQ is the load miss and store buffer unit of one core of a 64-core server chip. It holds the committed stores
of eight threads until they drain to L2, forwards store bytes to younger loads of the same thread, and tracks the core's
32 outstanding load misses, merging later loads to a line into its entry and writing them back when the fill returns.
It is hardened as one flat block, `lmq`, on ASAP7 at 800 MHz, inside an L-shaped outline that leaves the upper-right
quarter to the core's L1 tag array.

![lmq after detailed routing (two router iterations), run third-pass-final](runs/third-pass-final.png)

The block is not signed off. The RTL is frozen (commit 9a765f2, twelve store entries per thread) and the L outline is
fixed at 205.20 x 128.52 um. The third pass carries the design to GDS and through the whole sign-off run, but its
detailed route stops after two router iterations with 30,141 violations, nearly all over the CAM entries, so the
routed database has shorts, and timing, clock and the rule check miss (see Status and `signoff/pending`).

## Targets and results

Figures come from the run named in the last column. Runs `third-pass-*` are the flow of commit a0db83e (RTL 9a765f2)
in `build/flow/main`, and `signoff third-pass` is `signoff run signoff/lmq.toml` on its final database and GDS.
`signoff ir-kit-power` is `signoff run signoff/lmq.toml --only ir` on the same database with the limits of 34c66e9.
Figures that rest on the macros' model are estimates: the kit ships only a typical view of `fakeregfile_32x46`, which
the timer derates by 10%.

| target | specification | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles | 1000 | 1000 | signoff bench, run `workload`, 8769c97 |
| commits per 1,000 cycles | 1000 | 1000 | signoff bench, run `workload`, 8769c97 |
| fill beats per 1,000 cycles | 1000 | 1000 | signoff bench, run `workload`, 8769c97 |
| load to forwarded data | at most 5 cycles | 4 cycles | signoff bench, run `workload`, 8769c97 |
| coverage of lines and branches | 90% | 100% of lines, 99.7% of branches | signoff coverage, 8769c97 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | signoff mutants, 8769c97 |
| placed cells | about 50,000 | 52,009 placed (47,415 without buffers and ties), 54,972 routed, 12 store entries per thread | `third-pass-final` |
| starting utilization | 50% | 50.2% at the floorplan, 58.2% routed | `third-pass-final` |
| SLVT share of cells | at most 32% | 12.15% by `make check-cells` | `third-pass-final` |
| setup at 1.25 ns, SS, 5% OCV | no violation | -182 ps, 205 endpoints (match stage into the store-data read address) | signoff third-pass |
| hold, SS, TT and FF | no violation | -16 ps at FF, 8 endpoints in `func` and 10 in `shift` | signoff third-pass |
| clock-pin slew at TT | 60 ps | 69.3 ps, 13 of 9,709 pins over | signoff third-pass |
| clock skew over every sink | 80 ps | 102.6 ps by `make check-clock` on the extracted wires: missed | `third-pass-final` |
| clock insertion delay | 350 ps | 387.4 ps by `make check-clock` on the extracted wires (349.0 ps with wires estimated from placement): missed | `third-pass-final` |
| port budgets and uncertainty in the SDC | as specified | 23 of 23 sdc items pass | signoff third-pass |
| register-port crossings | listed by scheme | 6 of 6 crossing items pass | signoff third-pass |
| slew, capacitance and fanout | Liberty limits | 236 pins over the slew limit at SS (worst 0.465 ns) | signoff third-pass |
| detailed routing | no violation | 30,141 violations after two router iterations; 507 shorts in LVS | `third-pass-route`, signoff third-pass |
| manufacturability rules in the routed database | zero violations | padding 0 and reserved tracks 0; 1,580 clock trunk shapes on M1 to M4: missed | `make check-rules` on `third-pass-final` |
| static IR drop | 2.5% per rail | 12.3% on VDD and 12.7% on VSS at a store-data macro, each macro at the kit view's own power (see Status): missed | signoff ir-kit-power |
| DRC, LVS, antennas | clean | DRC 3,305 in 19 rules; LVS 507 shorts; antennas not judged (the kit has no antenna rules) | signoff third-pass |

## Status

Closed:
- The specification (`doc/lmq.rst`), the interface specification (`doc/interface.rst`), the protocol chapter
  (`doc/protocol.rst`) and the design review table (`doc/design_review.rst`), including the four cases of the second
  review. One of them (S2) changed the miss path: another thread's drain in flight no longer makes an allocating load
  replay, and the miss request waits for that drain instead (RTL 9a765f2).
- Two Murphi models of the miss and drain protocol (`make model`), brought up to that rule; each counterexample they
  found is a bench case.
- The full-size RTL with twelve store entries per thread, and a self-checking testbench with a transaction-level
  reference model. All twelve bench runs pass, every drawn mutant is caught, and coverage runs in CI.
- RTL freeze at commit 9a765f2 with `STORE_ENTRIES` = 12. The outline that 50% starting utilization gives is fixed:
  a bounding box of 205.20 x 128.52 um (26,372 um2), with a notch of 102.60 x 64.26 um (specification, RTL freeze).
- Constraints for the `func` and `shift` modes, synthesis, the L-shaped floorplan, macro and pin placement, the power
  grid, the three manufacturability rules applied at build time, scan swap and stitching of 16 chains (ordered by clock
  gate), placement, the clock tree with repair at SS and FF, and resistance-aware global routing with repair. The
  reserved tracks are taken out of the M6 and M7 routing grid, so both routers see them as taken.
- The register port's crossings are listed by scheme in `signoff/lmq.toml`.
- The third pass (record Third pass of RTL 9a765f2): the clock tree no longer piles its buffers up in the CAM column,
  copies of the largest clock gates keep every tree below a gate to two levels, and the global route clears overflow
  with the platform's quarter of M2 to M5 held back. The flow runs to the final database, GDS, the hand-off views and
  the whole sign-off run (`make signoff`), and `signoff/pending` lists every miss of that run.

Open:
- Detailed routing. The router stops after two iterations (`DETAILED_ROUTE_ITERATIONS = 1`), so that a pass reaches
  sign-off in one session. It leaves 30,141 violations, nearly all over the CAM entries in the middle of the upper-left
  quarter, where each entry's clock gate, comparator tree and line-match registers gather because its flops are placed
  by address bit across the whole CAM. Sign-off's LVS finds 507 shorts there. A longer route does converge (14,250
  violations after the fourth iteration, about 20 minutes each), and the next attempt also keeps entries together.
- The timing ECO stage cannot work on a database with router violations (its detailed route began with 1.58 million),
  so the final database is the routed one until the route is clean (`FLOW_FINAL_FROM`).
- Setup at SS misses by 182 ps on the match stage into the store-data read address, where the router's detours
  lengthen the wires, and hold by up to 16 ps at FF. 236 pins break the slew limit at SS.
- Clock: insertion 387.4 ps against 350 ps and skew 102.6 ps against 80 ps on the extracted wires (349.0 and 66.1 ps
  with wires estimated from placement), and 13 clock pins over 60 ps of slew at TT.
- Manufacturability rules: padding and reserved tracks hold, but the detailed router leaves 1,580 shapes of clock trunk
  nets on M1 to M4 away from their pins.
- The project's own scripts on the final database: scan shift (16 chains, 9,709 flops, 21,008 bits, pass), reset X
  on the synthesized netlist (pass), SLVT share and utilization (12.15% and 58.2%, pass), clock and rules (fail, as
  above).
- Static IR drop: 12.3% on VDD and 12.7% on VSS at the store-data macros against 2.5% (`signoff ir-kit-power`:
  `signoff run --only ir` on the third-pass database with the limits of commit 34c66e9, which take each macro at the
  kit view's own power, about 4.4 mW, above the specification's 2.5 mW). The third-pass run, which added 2.5 mW to
  each macro, read 19.1% and 19.7%. Each macro meets the mesh through one or two two-cut M5 to M8 stacks a net. A trial with four times the M8 straps cut the worst
  drop by 2.6 times, and more M5 straps over the macros need the macros aligned to the reserved-track period (record
  Third pass of RTL 9a765f2).
- The sign-off run (`signoff third-pass`): 21 checks pass (among them bench, coverage, mutants, gatesim on the
  synthesized and final netlists, equiv, rtl, crossings, placement, grid, power and sdc); routing, DRC, LVS, slack,
  clocks, electrical and IR fail, and each stands in `signoff/pending` with its figure.

Known weaknesses:
- The protocol models were written alongside the RTL of the miss table, merge list and fill units, not before it. They
  leave out ECC, thread enables, resets, the writeback queue and the drain watermark (see the chapter Miss and drain
  protocol). The pipeline model lets a store be read one cycle earlier than the RTL can.
- The drain pipeline (pick, fetch, two-slot skid, port), the held-back store rule and the miss request's wait for a
  drain in flight go beyond the reviewed plan; the second review's cases cover them, a review of their own has not been
  made.
- The bench cannot see the drain's reads, so it accepts REPLAY for rule 2b and for miss-path rule 2 on broad conditions,
  and checks the watermark priority not at all. Register-write timing, reset windows and ECC counts are checked within
  windows. Each such place is commented in the reference model.
- An RTL assertion in `lmq_fill` fires from an all-ones start before reset has acted; zero and random starts pass.
- The register crossing relies on `clk` being several times faster than `reg_clk`. A write applied just before a core
  reset can be acknowledged while the core is in reset, and its effect is then lost; a register-domain reset leaves an
  armed injection in the core.
- CI takes about 40 minutes (the flow through global placement alone about 27), over the 20 minutes it aims at.
- Macro timing rests on the kit's typical view, derated by 10%, so every figure through the macros is an estimate.
- The timing ECO stage extracts the routed wires with both corners loaded, and there read +126 ps of setup slack where
  the final stage, with the slow corner alone, reads -182 ps. Its repair would act on wrong figures; this is not
  mended yet.
- Global placement in this OpenROAD treats a region as a fence for every other cell (GPL-0301 when regions covered
  the left side), so keeping the CAM's entries together needs more than regions over its flops.

## Building

Tools the project needs: `signoff` (the project's sign-off command, 1.6d), Yosys with `read_slang`, OpenROAD, Verilator
5, Python 3, GNU make, and for the protocol models the Debian package `rumur` (`make tools` installs it). The ASAP7 kit is
read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/lmq.toml --only lock,design,bench,coverage,mutants` |
| `make sim-all`, `make sim TEST=name` | the bench runs with Verilator, outside sign-off |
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
