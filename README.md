# Antbird-LMQ

Antbird-LMQ is the load miss and store buffer unit of one core of a 64-core server chip. It holds the committed stores
of eight threads until they drain to L2, forwards store bytes to younger loads of the same thread, and tracks the core's
32 outstanding load misses, merging later loads to a line into its entry and writing them back when the fill returns.
It is hardened as one flat block, `lmq`, on ASAP7 at 800 MHz, inside an L-shaped outline that leaves the upper-right
quarter to the core's L1 tag array.

![Placed lmq](runs/placement-timing.png)

The block is not signed off. This revision carries the design through detailed placement; clock tree, routing, GDS and
the full sign-off run are open (see Status).

## Targets and results

Figures come from the run named in the last column, on the commit given there. Figures that rest on the macros' model
are estimates: the kit ships only a typical view of `fakeregfile_32x46`, which the timer derates by 10%.

| target | specification | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles | 1000 | 1000 | signoff bench, run `workload`, cc8db0a |
| commits per 1,000 cycles | 1000 | 1000 | signoff bench, run `workload`, cc8db0a |
| fill beats per 1,000 cycles | 1000 | 1000 | signoff bench, run `workload`, cc8db0a |
| load to forwarded data | at most 5 cycles | 4 cycles | signoff bench, run `workload`, cc8db0a |
| setup at 1.25 ns, SS, 5% OCV, placed | WNS about -60 ps or better | +43.4 ps, TNS 0 (+2.6 ps on the trial global route's wires) | `place-12-final`, RTL a30e454 |
| placed cells | about 50,000 | 52,511 (47,463 without buffers and ties), 12 store entries per thread | `place-12-final`, RTL a30e454 |
| starting utilization | 50% | 56.4% placed (cells, taps and macros over the L-shaped core) | `place-12-final`, RTL a30e454 |
| SLVT share of cells | at most 32% | 9.5% | `place-12-final`, RTL a30e454 |
| port budgets and uncertainty in the SDC | as specified | held | `signoff run --early` on the CI placement, a8f8c2f |
| coverage of lines and branches | 90% | 100% of lines, 99.7% of branches | signoff coverage, cc8db0a |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control | signoff mutants, cc8db0a |
| setup and hold after routing, both modes, SS and FF | no violation | not run | open |
| clock skew and insertion delay | 80 ps, 350 ps | not run | open: needs the clock tree |
| static IR drop | 2.5% per rail | not run | open: needs routing and power |
| manufacturability rules in the routed database | zero violations | not run | open: needs routing |
| DRC, LVS, antennas | clean | not run | open: needs routing and GDS |

## Status

Closed in this revision:
- The specification (`doc/lmq.rst`), the interface specification (`doc/interface.rst`), the protocol chapter
  (`doc/protocol.rst`) and the design review table (`doc/design_review.rst`).
- Two Murphi models of the miss and drain protocol (`make model`), which found two holes; both are closed in the RTL and
  kept as bench cases.
- The full-size RTL with twelve store entries per thread, and a self-checking testbench with a transaction-level
  reference model. All twelve bench runs pass, with coverage and mutants.
- Constraints for the `func` and `shift` modes, synthesis, the L-shaped floorplan, macro and pin placement, the power
  grid, the three manufacturability rules applied at build time, scan swap and stitching of 16 chains, placement,
  repair and detailed placement.

Open:
- Hold is not analysed before the clock tree, and the starting utilization is 56.4% against the 50% of the plan; the
  outline follows each synthesis until RTL freeze.
- Clock tree, routing, antenna repair, fill, GDS and the hand-off views.
- The full `make signoff` run, the scan shift simulation, the four-state reset simulation, the routed check of the
  manufacturability rules, clock skew and insertion, SLVT and utilization scripts on the routed database.
- RTL freeze and the final outline.

Known weaknesses:
- The protocol models were written alongside the RTL of the miss table, merge list and fill units, not before it. They
  found two holes, which the RTL closes; the models leave out ECC, thread enables, resets, the writeback queue and the
  drain watermark (see the chapter Miss and drain protocol).
- The drain pipeline (pick, fetch, two-slot skid, port) and the held-back store rule go beyond the reviewed plan and have
  not had a review of their own.
- The bench cannot see the drain's reads, so it accepts REPLAY for rule 2b and for miss-path rule 2 on broad conditions,
  and checks the watermark priority not at all. Register-write timing, reset windows and ECC counts are checked within
  windows. Each such place is commented in the reference model.
- One control mutant survives (the capture enable of the ECC status copy in `lmq_regs`, inverted); no test at the ports
  shows it yet.
- An RTL assertion in `lmq_fill` fires from an all-ones start before reset has acted; zero and random starts pass.
- The register crossing relies on `clk` being several times faster than `reg_clk`. A write applied just before a core
  reset can be acknowledged while the core is in reset, and its effect is then lost; a register-domain reset leaves an
  armed injection in the core.
- CI takes about 40 minutes (the flow through global placement alone about 27), over the 20 minutes it aims at;
  synthesis is about 8 of them.
- On the trial global route's wires 22 nets exceed the slew limit, which placement repair does not see, and the
  load-address compare into the store-data read address has only +2.6 ps there.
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
| `flow/` | the Tcl flow: setup, synthesis, floorplan, grid, scan, placement and repair |
| `scripts/` | the floorplan and flow checks, and the CI summary |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, protocol chapter and design review |
| `runs/` | the run table and the records of runs that decided something |
