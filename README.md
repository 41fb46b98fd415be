# Antbird-LMQ

Antbird-LMQ is the load miss and store buffer unit of one core of a 64-core server chip. It holds the committed stores
of eight threads until they drain to L2, forwards store bytes to younger loads of the same thread, and tracks the core's
32 outstanding load misses, merging later loads to a line into its entry and writing them back when the fill returns.
It is hardened as one flat block, `lmq`, on ASAP7 at 800 MHz, inside an L-shaped outline that leaves the upper-right
quarter to the core's L1 tag array.

![lmq after the clock tree and its repair, run nn-order-97bbe72](runs/second-pass-cts.png)

The block is not signed off. The RTL is frozen (commit 9a765f2, twelve store entries per thread) and the L outline is
fixed at 205.20 x 128.52 um. The second pass carries the design to a detailed route that does not converge: its first
pass over the block leaves 110,897 violations (see Status).

## Targets and results

Figures come from the run named in the last column, on the commit given there. Figures that rest on the macros' model
are estimates: the kit ships only a typical view of `fakeregfile_32x46`, which the timer derates by 10%.

| target | specification | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles | 1000 | 1000 | signoff bench, run `workload`, 8769c97 |
| commits per 1,000 cycles | 1000 | 1000 | signoff bench, run `workload`, 8769c97 |
| fill beats per 1,000 cycles | 1000 | 1000 | signoff bench, run `workload`, 8769c97 |
| load to forwarded data | at most 5 cycles | 4 cycles | signoff bench, run `workload`, 8769c97 |
| coverage of lines and branches | 90% | 100% of lines, 99.7% of branches | signoff coverage, 8769c97 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | signoff mutants, 8769c97 |
| placed cells | about 50,000 | 52,009 (47,415 without buffers and ties), 12 store entries per thread | `nn-order-97bbe72` |
| starting utilization | 50% | 50.2% at the floorplan, 55.4% placed, 59.6% after the tree and repair | `nn-order-97bbe72`, `grt-nn-order-97bbe72` |
| SLVT share of cells | at most 32% | 12.0% after global route, by `make check-cells` | `grt-nn-order-97bbe72` |
| setup at 1.25 ns, SS, 5% OCV | no violation | -49.0 ps, 23 endpoints (CAM entry to store-data read address), on global-route wires after repair | `grt-nn-order-97bbe72` |
| hold, SS and FF | no violation | -77.1 ps on two CAM entry address inputs, on global-route wires after repair | `grt-nn-order-97bbe72` |
| clock skew over every sink | 80 ps | 55.1 ps by `make check-clock`, wires estimated from placement | `grt-nn-order-97bbe72` |
| clock insertion delay | 350 ps | 428.0 ps by `make check-clock`, wires estimated from placement: missed | `grt-nn-order-97bbe72` |
| port budgets and uncertainty in the SDC | as specified | held | `signoff run --early` on the CI placement, a8f8c2f |
| register-port crossings | listed by scheme | 6 of 6 crossing items pass | signoff crossings on the global-route database of `grt-nn-order-97bbe72` |
| detailed routing | no violation | 110,897 after the first pass over the block | `route-nn-order-97bbe72` |
| setup and hold after routing, both modes, SS and FF | no violation | not run | open |
| static IR drop | 2.5% per rail | not run | open |
| manufacturability rules in the routed database | zero violations | not run | open |
| DRC, LVS, antennas | clean | not run | open |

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

Open:
- Routing. The block at 50% starting utilization is 59.6% full after the tree and repair, with 1,200 to 1,700 signal
  pins per 100 um2 over the logic. Global routing clears overflow only with the layers at full capacity; with the
  platform's usual quarter held back on M2 to M5 it does not. Detailed routing leaves 110,897 violations after its
  first pass over the block, 2 h 14 min at thirteen threads (record Second pass of RTL 9a765f2). A trial at 45% starting
  utilization fails the same global route with the platform's margin, so the shortage is local to the CAM column (its
  96 entry comparators and the clock-gate nets that the tree routes through it on M5 to M7), and that is where the
  next attempt starts.
- The timing ECO stage, the final database, GDS, the hand-off views and the whole sign-off run on a routed database,
  and with them the `signoff/pending` list of every miss.
- The project's own scripts have run on the global-route database and its netlist only: scan shift (16 chains, 106
  to 641 flops, 9,709 flops and 21,008 bits checked, pass), SLVT share (12.0%, pass), utilization of the L (59.6%)
  and clock (55.1 ps skew, 428.0 ps insertion with wires estimated from placement, fail). Reset X last ran on the
  synthesized netlist of RTL 9a765f2 (pass). The rule check needs a routed database.
- Clock insertion delay: the latest sink arrives at 390 to 428 ps against 350 ps with the tree settings tried so far.
- Setup on the match path: a CAM entry's gated branch is clocked about 60 ps after the store-data macros, which the
  path from the entry address through the match to the macro read address does not have to spare.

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
| `make flow-cts`, `make flow-grt`, `make flow-route`, `make flow-eco`, `make flow-final` | clock tree, global route with repair, detailed route and fill, the timing ECO on the routed database, the final database with GDS and views |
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
