Antbird-LMQ integration notes
=============================

The `lmq` block is placed in each core as one hard block with an L-shaped outline. The load-store pipeline meets it
on the left edge and L2 on the bottom edge. The L1 data-cache tag array sits in the notch of its upper-right quarter,
and the clocks, resets, register port and writeback leave through the top edge. The block runs `clk` at 1.25 ns and
`reg_clk` at 10 ns, has 16 scan chains, and takes its supply from M9 straps that are its power pins.

Figures come from two kinds of source. Budgets and limits are those of the Antbird-LMQ specification and of the
block's constraints. Everything measured comes from closure run 13, one `make signoff` from an empty build folder at
commit ebac8b3 (RTL 87dc19a), the run of release 1.2: its final database, the sign-off run on it and the project's
own checks on it (record Release 1.2 rebuilds). The sign-off command passed on it, and so did every one of the
project's own scripts: the block is signed off. Closure run 14, a second `make signoff` of the same commit, gave the
same databases at every stage and the same views.

Outline
-------

Coordinates are in um from the lower-left corner of the bounding box. The outline was fixed at RTL freeze
(Antbird-LMQ specification, section Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - bounding box
     - 205.20 x 128.52 um (26,372 um2)
   * - die polygon
     - (0, 0), (205.20, 0), (205.20, 64.26), (102.60, 64.26), (102.60, 128.52), (0, 128.52)
   * - notch
     - x 102.60 to 205.20, y 64.26 to 128.52 (102.60 x 64.26 um)
   * - area of the L
     - 19,779 um2
   * - core margin
     - 2.16 um from every edge of the L, the two inner edges included
   * - core area
     - 18,356 um2

The notch holds no cell, wire, pin or power shape of the block, and the core may use it on every layer. The core
rows, and with them every cell of the block, keep the 2.16 um margin from the outline. The pins reach 0.24 um into
the margin from the edge.

Pins
----

Pins are on M4 on the vertical edges and on M5 on the horizontal ones. Each pin is 0.024 um wide and reaches 0.24 um
into the outline, with its centre on the 0.048 um track grid of its layer. Buses are laid out in bit order. The table
lists the ports of each edge in order, from bottom to top or from left to right, with the first and last pin centre
along the edge as placed in closure run 13 (the same as in closure runs 7, 8 and 10).

.. list-table::
   :header-rows: 1
   :widths: 16 7 45 7 16 9

   * - edge
     - layer
     - ports in order
     - pins
     - first to last (um)
     - pitch (um)
   * - left, x = 0
     - M4
     - `fwd_valid`, `fwd_thread`, `fwd_tag`, `fwd_status`, `fwd_data`, `st_valid`, `st_thread`, `st_ready`,
       `st_data`, `st_be`, `st_addr`, `ld_valid`, `ld_thread`, `ld_tag`, `ld_size`, `ld_ready`, `ld_addr`, each bus
       with its highest bit lowest
     - 262
     - y 7.884 to 120.636
     - 0.432
   * - top, y = 128.52
     - M5
     - `wake_vector`, `wb_data`, `wb_tag`, `wb_thread`, `wb_valid`, `reg_ack`, `reg_addr`, `reg_rdata`, `reg_req`,
       `reg_wdata`, `reg_write`, `reg_rst_n`, `reg_clk`, `rst_n`, `clk`, bit 0 leftmost
     - 163
     - x 4.620 to 97.932
     - 0.576
   * - notch, vertical edge, x = 102.60
     - M4
     - `l1_data[0]` to `l1_data[31]`
     - 32
     - y 67.212 to 77.628
     - 0.336
   * - notch, horizontal edge, y = 64.26
     - M5
     - `l1_data[32]` to `l1_data[63]`, `l1_hit`
     - 33
     - x 105.372 to 116.124
     - 0.336
   * - bottom, left of the bank, y = 0
     - M5
     - `fill_beat`, `fill_data`, `fill_id`, `fill_valid`, `miss_addr`, `miss_id`, `miss_valid`, `miss_ready`,
       bit 0 leftmost
     - 177
     - x 35.436 to 103.020
     - 0.384
   * - bottom, under the bank, y = 0
     - M5
     - `drain_ready`, `drain_valid`, `drain_addr`, `drain_be`, `drain_data`, `drain_poison`, bit 0 leftmost
     - 112
     - x 110.748 to 201.324
     - 0.816
   * - right, x = 205.20
     - M4
     - `scan_en`, `scan_mode`, then `scan_in[k]` and `scan_out[k]` in turn for k = 0 to 15
     - 34
     - y 3.612 to 60.636
     - 1.728

`clk` stands at x 97.932, the right end of the top edge, above the middle of the clock tree's first split, with
`rst_n`, `reg_clk` and `reg_rst_n` to its left at the edge's pitch. `scan_in[k]` is at y 7.068 + 3.456k and `scan_out[k]` 1.728 um above it. Every port
has a buffer inside the block.

Port budgets
~~~~~~~~~~~~

External delays count from the mean arrival of the port's clock at the block's registers (see Clocks), and the
minimum delay of every port is zero. The share is the external delay as a fraction of the period, that is the part of
the cycle that belongs to the core's side of the path. The figures are those of the functional-mode constraints,
sections Core ports on clk and Register port on reg_clk.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 10 16 12

   * - ports
     - edge
     - direction
     - clock
     - external delay (ps)
     - share
   * - load lookup (`ld_*` inputs)
     - left
     - in
     - `clk`
     - 500
     - 40.0%
   * - store commit (`st_*` inputs)
     - left
     - in
     - `clk`
     - 560
     - 44.8%
   * - `ld_ready`, `st_ready`, forwarded data (`fwd_*`)
     - left
     - out
     - `clk`
     - 560
     - 44.8%
   * - L1 result (`l1_hit`, `l1_data`)
     - notch
     - in
     - `clk`
     - 500
     - 40.0%
   * - fill return (`fill_*`), `miss_ready`, `drain_ready`
     - bottom
     - in
     - `clk`
     - 680
     - 54.4%
   * - miss request (`miss_*`), store drain (`drain_*`)
     - bottom
     - out
     - `clk`
     - 680
     - 54.4%
   * - wakeup and writeback (`wake_vector`, `wb_*`)
     - top
     - out
     - `clk`
     - 560
     - 44.8%
   * - register request (`reg_req`, `reg_write`, `reg_addr`, `reg_wdata`)
     - top
     - in
     - `reg_clk`
     - 4,000
     - 40.0%
   * - register response (`reg_ack`, `reg_rdata`)
     - top
     - out
     - `reg_clk`
     - 4,000
     - 40.0%

The constraints drive the clock inputs from a BUFx4 and the other inputs from a BUFx2, load every output with 10 fF,
and derate cells and wires by 5% either way. Each clock carries 35 ps of setup and 8 ps of hold uncertainty. The
reset pins have no budget. They are bounded by a maximum delay of 1.25 ns from the pin, counted without clock
latency, and have no hold check. In functional mode the scan data pins take the same bound. In shift mode every data
port takes 4,000 ps of the 10 ns period (40%) on its clock, `scan_in[15]` and `scan_out[15]` on `reg_clk` and the other
scan pins on `clk` (shift-mode constraints).

Clocks
------

Both clocks enter on the top edge and are asynchronous to each other. Each has its own tree, built from the pin, whose
first buffers stand under the clock pin, so the core's driver sees only the short wire to them. Earliest, latest and
skew are measured by `make check-clock` over every flop and macro clock pin at SS with the late derate, on the
extracted wires of closure run 13. The mean arrival at the registers comes from the sign-off run, midway between early
and late.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 18 14 34

   * - clock
     - period
     - sinks
     - earliest to latest, SS (ps)
     - skew (ps)
     - mean arrival at the registers, SS / TT / FF (ps)
   * - `clk`
     - 1.25 ns
     - 9,642 (36 macro clock pins)
     - 274.7 to 338.5
     - 63.8
     - 290.9 / 223.1 / 185.9
   * - `reg_clk`
     - 10 ns
     - 107
     - 122.9 to 138.1
     - 15.2
     - 124.6 / 93.8 / 76.8

The specification's limits for `clk` are 80 ps of skew and 350 ps of insertion delay. The latest sinks are the
miss-request port registers and the earliest the store-data macros' clock pins. The port budgets count from the mean
arrival, so the core's tree should reach the `clk` pin earlier than its own registers by that mean at each corner.
The port registers of `clk` lie within 25.0 ps of the mean at SS (789 registers, against the sign-off limit of
62.5 ps), and those of `reg_clk` within 9.4 ps. The worst clock-pin slew at TT is 34.4 ps.

Register-port crossing
~~~~~~~~~~~~~~~~~~~~~~

Two toggle handshakes cross between the domains, one carrying register messages to the core and one returning the
status. Their toggles, and the mark that asks for a full transfer after a register reset, pass two-flop synchronizers.
The held data words are bounded by a maximum delay of 1.25 ns without clock latency in both directions, with no hold
check between the clocks (the functional-mode constraints, section Clock crossings). The sign-off run of closure run 13
lists 110 crossings by scheme and finds none unlisted: 6 through synchronizers, 102 data bits qualified by the
handshakes (75 towards the core and 27 back) and 2 at the core reset.

The core must not:

- time paths between `clk` and `reg_clk` as synchronous, or cut them, where the block's netlist is timed flat. They
  take the 1.25 ns bound.
- run `reg_clk` faster than 100 MHz, because the crossing relies on `clk` being several times faster
- stop `clk` while a register write is pending, because `reg_ack` follows only once the core domain has applied the
  write
- hold `scan_mode` or `scan_en` high in functional operation. `scan_mode` bypasses both reset synchronizers, and
  `scan_en` holds every clock gate open.

Resets
------

`rst_n` resets the core domain and `reg_rst_n` the register domain. Both are active low and asynchronous at the pin,
and each passes a two-flop synchronizer on its own clock. A domain enters reset within three rising edges of its
clock after its pin falls and leaves it within three edges after the pin rises, so both clocks must run while a reset
is held, and each pin must stay low across at least three rising edges of its clock. The interface specification sets
no order between the two resets. Loads and stores are accepted only once both domains are out of reset and the core has
applied the full register transfer that follows, within 16 `reg_clk` cycles after the last pin to rise.

In the reset-X check of closure run 13 (synthesized netlist of RTL 87dc19a, both pins low for four `reg_clk` cycles,
`rst_n` released first and `reg_rst_n` about half a `reg_clk` cycle later), `ld_ready` rose 33 `clk` cycles after the
release of `reg_rst_n`, and no control output was unknown in the 512 `clk` cycles that followed, with zero or unknown
payload inputs.

What each reset does alone at the ports is given in the Antbird-LMQ interface specification, section Resets:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - while the domain is in reset
     - after release
   * - `rst_n`
     - `ld_ready`, `st_ready` and every valid output of the core domain are low. Store entries, miss entries, merged
       loads and writebacks are emptied, the ECC status and an armed injection are cleared. A load accepted in the
       three cycles before may get no response, and a store accepted then may be lost. L2 must be reset with it,
       dropping fills in flight. The register port answers reads, and holds the acknowledge of a write.
     - The core asks for a full transfer and keeps `ld_ready` and `st_ready` low until it has applied it. A write
       that reached the core in the three `clk` cycles before the reset, or during it, is applied again and only
       then acknowledged.
   * - `reg_rst_n`
     - Registers 0 to 4 return to their reset values and the ECC status copy is cleared. `reg_ack` stays low and a
       request in progress is not acknowledged. The core keeps its values. `ld_ready` and `st_ready` fall before
       the transfer that follows the reset is applied, and loads and stores accepted until then use the old values.
     - The register domain sends a full transfer, which the core applies in one cycle, disarming an armed injection.
       `ld_ready` and `st_ready` rise again after it. A request held through the reset is served as a new one.
       Register 3 reads zero until the next copy of the core's ECC status arrives, within 16 `reg_clk` cycles.

Scan
----

Every flop is a scan flop (SDFHx1), stitched into 16 chains by placement, with the flops behind one clock gate
together. `scan_en` is the test enable of every clock gate and selects the scan input of every flop. `scan_mode`
bypasses both reset synchronizers, so the tester drives reset directly from the pins. Both are low in functional
operation and high in shift mode, where both clocks run at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - chain
     - clock
     - flops
   * - 0
     - `clk`
     - 640
   * - 1
     - `clk`
     - 641
   * - 2
     - `clk`
     - 640
   * - 3
     - `clk`
     - 641
   * - 4
     - `clk`
     - 640
   * - 5
     - `clk`
     - 640
   * - 6
     - `clk`
     - 641
   * - 7
     - `clk`
     - 640
   * - 8
     - `clk`
     - 641
   * - 9
     - `clk`
     - 640
   * - 10
     - `clk`
     - 640
   * - 11
     - `clk`
     - 641
   * - 12
     - `clk`
     - 640
   * - 13
     - `clk`
     - 641
   * - 14
     - `clk`
     - 640
   * - 15
     - `reg_clk`
     - 107

Chain 15 holds the register side of the block, and the chains hold 9,713 flops in all (closure run 13).
The scan shift check of closure run 13 shifted 21,008 bits through all 16 chains of the final netlist in 1,954 cycles
without error, at zero delay.

Some points are not covered:

- The constraints have two modes and hold `scan_en` and `scan_mode` constant in each, so the change of `scan_en`
  between shift and capture is not timed, and there is no capture mode.
- The sign-off equivalence check compares the netlist with `scan_en` and `scan_mode` low only.

Power
-----

The block's supply pins are its M9 straps, 16 of VDD and 16 of VSS. Below them an M8 mesh joins M5 straps across the
logic and a grid of M5 straps over each macro, with rails on M1 and M2. M6 and M7 hold only the landings of the M5 to M8
stacks. The table gives the two upper layers as built in release 1.2. Strap positions follow the grid settings of the
flow, which place every M8 strap centre at 0.176 um modulo 0.32 um, mid-way between two reserved M6 tracks, and the
first M9 strap centre 2.0 um inside the core edge.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 12 12 20 26

   * - layer
     - direction
     - width (um)
     - pitch per net (um)
     - VDD to VSS gap (um)
     - first centres (um)
     - extent
   * - M8
     - horizontal
     - 0.88
     - 6.4
     - 1.04
     - VSS y 3.056, VDD y 4.976
     - 20 VSS and 19 VDD straps, to x 202.8 in the lower band and to x 100.4 above it
   * - M9
     - vertical
     - 0.88
     - 12.8
     - 1.04
     - VSS x 4.16, VDD x 6.08
     - 16 straps of each net, from y 2.15 to 126.37 left of the notch and to 63.26 below it

A thin VDD strap (0.22 um) on M8 at y 26.76 serves the single cell row between the two macro rows of the bank. The
straps of release 1.1 were 1.6 um wide and 0.32 um apart on the same centres, which broke the technology's
wide-metal spacing. At 0.88 um the LEF's table asks 0.5 um between the nets and the kit's DRC deck 1.0 um beside any
M8 or M9 edge of 1.0 um or more, and the 1.04 um gap meets both. The project's spacing check holds every supply
shape of the block to them.

The core's grid should continue the M9 straps at the same x positions, because the block's drop is measured from
ideal supplies at exactly those shapes.

IR drop
~~~~~~~

The specification's static budget is 2.5% of 0.63 V, 15.75 mV per rail at SS, and the block takes the whole of it as
a single level (Antbird-LMQ specification, section Power grid). Drops add across levels. The drop of the core's and
the chip's grids down to the block's M9 pins comes on top of the block's own, and the specification leaves nothing
for it. In closure run 13 the block used 9.21 mV on VDD and 12.16 mV on VSS, which would leave the levels above
6.54 mV on VDD and only 3.59 mV on VSS if the chip keeps 2.5% from bump to cell. The split between levels has to be
agreed with the core, and VSS is the rail that limits it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure, sign-off run of closure run 13
     - value
   * - static drop on VDD
     - 1.46% (9.21 mV), worst at (126.81, 17.18), a store-data macro of the bank's lower row
   * - static drop on VSS
     - 1.93% (12.16 mV), worst at (130.30, 27.00), a clock buffer in the bank's middle row
   * - supply assumed at the pins
     - ideal, over the 16 M9 pin shapes of each net
   * - power at SS in the workload run
     - 94.8 mW (about 151 mA per rail), 79.9 mW of it in the 18 macros

Reserved tracks and clock layers
--------------------------------

Every fifth track of the kit's M6 and M7 grid (0.064 um pitch, 0.032 um wires), counted from the first at 0.016 um,
belongs to the core across the whole block. The M6 tracks run horizontally at y = 0.016 + 0.32k um, 402 of them over
the height, and the M7 tracks vertically at x = 0.016 + 0.32k um, 642 over the width. The block has no wire, via, pin
or power shape nearer to one of them than half a wire width plus the layer spacing, and they are not in its routing
grid. The rule check of closure run 13 found no shape on a reserved track among 4,695,031 and no reserved track left
in the routing grid.

The clearance was set for a wire of the default width on the track. No core wire on these tracks has been placed in
any run, so the coupling between such wires and the block's wires beside them is in neither the block's parasitics
nor its timing.

The block routes its signals and clocks on M2 to M7 and nothing above M7 (sign-off of closure run 13). Inside the
block the clock nets from the pin down to the last stage before the flops route on M5 to M7 (Antbird-LMQ
specification, section Manufacturability rules). The clock pins are on M5, so the core's clock wiring can reach them
within the same layers. In closure run 13 the rule check found none of the 882 trunk nets with a shape on M1 to M4
farther than one global-routing cell (0.57 um) from its own pins; the 26,331 low shapes are the via stacks and short
jogs at the trunks' pins. The trunks carry FIXED wiring in the block's database, so a router in the core's flow that
reads the block's database rather than its abstract leaves them alone.

L1 install window
-----------------

The core installs a filled line in the L1 in the cycle of its last beat on the fill port (cycle f) or in one of the
two cycles after it. Loads accepted from f+3 on read the filled line from the L1. A store held back by the line's miss
entry is read for draining in f+1 at the earliest and presented two cycles later, so its drain is accepted in f+3 at
the earliest and its L1 write finds the line installed. A core that installs later than f+2 loses the drained bytes
from its L1.

The core also writes the L1 from the drain channel in the cycle in which a drain is accepted, and L2 must never make
`drain_ready` wait for a miss request, because a miss request can wait for a drain. These and the other contracts are
stated in the Antbird-LMQ interface specification, section L1 and L2 contracts.

Estimates from the macro view
-----------------------------

The kit ships one typical Liberty view of `fakeregfile_32x46`, which the constraints derate by 10% at every corner,
and sign-off takes each macro's power from that view (about 4.4 mW). The following figures of closure run 13 rest on
it and are estimates:

- every slack through a macro (the worst setup slack of closure run 13, +15.4 ps at SS, runs from `fill_last_reg`
  into the enable of the drain's fetch clock gate and was not traced to see whether it passes a macro)
- the `clk` skew, whose earliest sinks are the store-data macros' clock pins, loaded with the view's pin capacitance
- the power of the block, 79.9 of its 94.8 mW, and the IR drop above

- the Liberty views of the block wherever an arc passes a macro

Hand-off views
--------------

`make views` writes the hand-off views of the final database under build/views/. They are the GDS with the kit's
cells merged, the DEF and the database, the netlist with and without fill and tap cells, the power-aware netlist, SPEF
at SS and FF, one SDC for each mode (func and shift), an abstract LEF of the L with the reserved tracks open, and
Liberty models at SS and FF with a table that checks them against the block's own timing. The kit has one set of
extraction rules, so both SPEF files come from the same extraction. The SDC and the abstract that the final stage
writes beside its database are not hand-off views. That SDC holds neither mode's case analysis, and that abstract
covers the whole bounding box on every layer, the notch and the reserved tracks included.

The views also carry the sign-off report, its DRC and routing markers, the router's reports of the block's route and
of both ECO routes, and the logs of the project's own scripts, under build/views/reports/.

Timing models
~~~~~~~~~~~~~

OpenROAD's `write_timing_model` sets every `set_timing_derate` aside while it writes a model and restores it
afterwards. On the final database of closure run 10 the slow `func` model came out byte for byte the same with the
constraints' derates, with no derate at all, with 0.5 early and 1.5 late on cells, nets and checks, and with a late
derate on the clock paths and an early one on the data paths. The written setup and hold checks, clock-to-output
tables and clock insertion delays therefore carry no OCV.

The hand-off models take their OCV from the block. The session that writes a model puts the derates and the
constraints' outside drivers back and times each arc of the model as sign-off times the block. For an input these are
its setup and hold to its clock for a rising and a falling input, counted from the clock's edge at the clock pin. For
an output it is the arrival from its clock's edge at each load of the model's table. Each check and table point of the
hand-off model is the larger of the writer's figure and the block's, and the earliest and latest clock insertion
delays are scaled by the early and late derates, 0.95 and 1.05. Only the outputs of `reg_clk` keep some of the
writer's figure, where its tables run up to 4.7 ps above the block's at SS. The writer's own models and the block's
figures stay in build/views/model_ocv/. The models carry no clock uncertainty, and their clock-to-output arcs
are late arrivals only, as the writer makes them, so they do not serve a hold check at the core on a path that leaves
the block.

`make model-check` times the compared ports again in a session of its own and reads the `func` models at the
constraints' load of 10 fF. Every compared figure grows with pessimism. A larger setup or hold requirement asks more
of the core's path, and a later clock-to-output arrival leaves the core less of the cycle. A model figure more than
0.5 ps below the block's fails as optimistic, and one more than 10 ps and 5% of the block's clock and data path above
it fails as pessimistic.

The checks are single figures equal to the block's, so the only loss a model can show is the interpolation of an
output's table at 10 fF, between its points at 5.76 and 11.52 fF. Over the 746 rise and fall tables of each corner,
the interpolated table lies at most 0.029 ps below the block's own arrival at 10 fF (`miss_addr[34]` falling, 0.027 ps
at SS and 0.029 ps at FF). We allow 0.5 ps, ten times that figure rounded up to 0.05 ps, so that a port with a longer
wire of its own still passes while a model a picosecond short fails.

The models of closure run 13 gave:

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 12 12 12 12

   * - corner
     - port
     - check
     - clock
     - model (ps)
     - block (ps)
     - difference (ps)
     - pessimism bound (ps)
   * - SS
     - `ld_valid`
     - setup
     - `clk`
     - 6.8
     - 6.8
     - 0.0
     - 24.3
   * - SS
     - `ld_valid`
     - hold
     - `clk`
     - 180.3
     - 180.3
     - 0.0
     - 31.4
   * - SS
     - `rst_n`
     - setup
     - `clk`
     - -201.9
     - -201.9
     - 0.0
     - 25.1
   * - SS
     - `reg_req`
     - setup
     - `reg_clk`
     - 313.4
     - 313.4
     - 0.0
     - 36.0
   * - SS
     - `reg_req`
     - hold
     - `reg_clk`
     - 35.1
     - 35.1
     - 0.0
     - 21.0
   * - SS
     - `fwd_valid`
     - output
     - `clk`
     - 570.6
     - 570.6
     - 0.0
     - 38.5
   * - SS
     - `drain_data[0]`
     - output
     - `clk`
     - 446.2
     - 446.2
     - 0.0
     - 32.3
   * - SS
     - `reg_ack`
     - output
     - `reg_clk`
     - 267.7
     - 264.3
     - 3.3
     - 23.2
   * - FF
     - `ld_valid`
     - setup
     - `clk`
     - -24.1
     - -24.1
     - 0.0
     - 18.8
   * - FF
     - `ld_valid`
     - hold
     - `clk`
     - 131.1
     - 131.1
     - 0.0
     - 23.0
   * - FF
     - `rst_n`
     - setup
     - `clk`
     - -139.9
     - -139.9
     - 0.0
     - 19.6
   * - FF
     - `reg_req`
     - setup
     - `reg_clk`
     - 146.6
     - 146.6
     - 0.0
     - 23.8
   * - FF
     - `reg_req`
     - hold
     - `reg_clk`
     - 38.3
     - 38.3
     - 0.0
     - 16.4
   * - FF
     - `fwd_valid`
     - output
     - `clk`
     - 329.6
     - 329.6
     - 0.0
     - 26.5
   * - FF
     - `drain_data[0]`
     - output
     - `clk`
     - 267.6
     - 267.6
     - 0.0
     - 23.4
   * - FF
     - `reg_ack`
     - output
     - `reg_clk`
     - 150.7
     - 150.4
     - 0.3
     - 17.5

Every compared figure lies within its bounds. The models handed off with release 1.1 fail the same check on 14 of the
16 figures, by up to 26.1 ps (SS hold of `ld_valid`).
