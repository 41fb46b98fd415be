Hand-off views of closure run 2
===============================

We built the hand-off views from the final database of closure run 2 (run closure-2-final, the route capped at
iteration 11 with 89 violations) at commit e80ea37:

::

    make views DETAILED_ROUTE_ITERATIONS=11 FLOW_THREADS=4

This is run views-closure-2. It took 16 minutes 36 s at four threads from an empty ``build/views``, and no stage up to
the final database ran again. The rule-check results it gathers are those of signoff closure-2 and checks closure-2,
with the check of the views added.

Abstract
--------

The final stage's ``write_abstract_lef -bloat_occupied_layers`` covers the whole bounding box on every layer. The own
abstract covers the L on M1 to M7 and leaves the reserved tracks open. Both were read back by ``make check-views``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - final stage's LEF
     - own abstract
   * - area obstructed on M1
     - 26,372.304 um2 (the box)
     - 19,779.228 um2 (the L, equal to the die)
   * - layers obstructed in the notch
     - all 20
     - none
   * - reserved M6 and M7 tracks open
     - 0 and 0
     - 402 and 642
   * - other M6 and M7 tracks open
     - 0 and 0
     - 0 and 0
   * - signal pins under their layer's obstruction
     - 813
     - 0
   * - ``clk`` and ``reg_clk``
     - USE SIGNAL
     - USE CLOCK
   * - M8 and M9
     - obstructed over the box
     - M8 straps only (40), M9 holds the supply pins (16 straps a net)

- A slot is 0.096 um wide, half a wire and one spacing each side of the track, which is as far as the rule check
  keeps the block's own shapes. The cover takes its layer's minimum width for spacing (DESIGNRULEWIDTH), because at
  its drawn width it would ask 0.072 um of a core wire in a slot. The nearest wide shapes are the grid's M6 landings,
  0.093 um from a reserved track.
- M8 is obstructed by the block's own straps alone, because signal routing stops at M7 and no cell or macro draws
  above M4. The core can still route M8 between the straps.
- The kit's technology LEF has no OVERLAP layer, so the L lives in the obstructions only. A placer that reads SIZE
  alone sees the box.
- Pins and slots sit on the block's own track grid. They meet a core grid with the kit's offsets only when the block's
  origin lies on a multiple of 0.96 um (0.048 um pin pitch and 0.32 um reserved period). In the trial below the
  detailed router found the block's pins off its tracks with the block at (40.0, 30.08) um and on them at
  (40.32, 30.72) um.

Timing models
-------------

The final stage's models (``6_final_WC.lib``, ``6_final_BC.lib``) are written with the scan controls free, as the
flow times the block, so they merge both modes. At SS they ask 469.3 ps of setup on ``rst_n``, through the scan reset
bypass, where the block in ``func`` needs -203.2 ps. The views therefore carry a model per mode, written with the
mode's case analysis held. The SDC's outside drivers are dropped while it is read, because ``set_input_transition``
does not override a driving cell (``clk`` kept its 19.5 ps edge from the BUFx4 driver in a trial).

``build/views/model_check.txt`` compares the ``func`` model with the block's own figure on the final database, its
SPEF and the signed-off SDC:

::

    corner port           check   clock      model ps  block ps   diff ps  bound ps  result
    SS     ld_valid       setup   clk           -13.9      -3.2     -10.7      23.3  ok
    SS     ld_valid       hold    clk           178.8     206.2     -27.3      32.0  ok
    SS     rst_n          setup   clk          -216.6    -203.2     -13.4      25.9  ok
    SS     reg_req        setup   reg_clk       329.6     353.6     -24.0      38.1  ok
    SS     reg_req        hold    reg_clk        28.5      44.6     -16.1      20.0  ok
    SS     fwd_valid      output  clk           549.4     559.1      -9.7      38.0  ok
    SS     drain_data[0]  output  clk           472.6     479.8      -7.2      34.0  ok
    SS     reg_ack        output  reg_clk       298.7     297.0       1.7      24.8  ok
    FF     ld_valid       setup   clk           -37.1     -30.3      -6.8      18.2  ok
    FF     ld_valid       hold    clk           130.4     145.9     -15.6      23.5  ok
    FF     rst_n          setup   clk          -148.9    -140.2      -8.6      20.0  ok
    FF     reg_req        setup   reg_clk       152.0     164.6     -12.6      24.7  ok
    FF     reg_req        hold    reg_clk        34.5      42.9      -8.3      15.8  ok
    FF     fwd_valid      output  clk           316.8     325.0      -8.2      26.3  ok
    FF     drain_data[0]  output  clk           277.2     283.2      -6.0      24.2  ok
    FF     reg_ack        output  reg_clk       164.9     165.7      -0.8      18.3  ok

A row fails beyond 10 ps plus 5% of the block's clock and data path. The model is written without the SDC's
derates, drivers and loads, so it can differ by the 5% OCV derate of both paths, by the input slew of the SDC's
drivers, by the output load that its table reaches without the block's own wire, and by the clock port's driver,
which the block's latency includes and the model's folded latency does not. Nearly every difference is negative,
so the model is optimistic against sign-off by up to 27.3 ps, and the core must time it with its own derate.

Not run and open
----------------

- Whether a core router uses the slots was not shown. A trial top level outside the flow (not committed) placed the
  abstract in a 300 x 200 um die and routed its nets without violation, among them ``ld_valid``, ``clk`` and
  ``drain_data[0]`` to the block's pins. OpenROAD's global router widens macro obstructions by the widest M6 and M7
  spacing (0.072 um), which closes the slots, and it sent the four nets meant to cross the block around it (309 um
  for a 250 um crossing).
- The models hold late clock-to-output arcs only, so the core's hold checks on the block's outputs see late arrivals.
  Every model also lists ``VDD`` and ``VSS`` as input pins of no capacitance.
- The slow and the fast SPEF are the same extraction, as the kit has one set of rules.
- The ``shift`` models are checked for their pins and arcs only, not against the block.
- The abstract was read back by OpenROAD only, and the GDS keeps the macros' cells empty, as the kit has no layout
  for them.
- ``make signoff`` and ``make all`` from an empty build folder were not run.
