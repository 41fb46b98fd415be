Power grid over the store-data macros
=====================================

Sign-off of the third pass (record Third pass of RTL 9a765f2) read 19.1% of static drop on VDD and 19.7% on VSS at
`u_store_data.g_thread[5].u_bank_high`, with each macro at 6.9 mW, against 2.5%. The locked limits now take each
macro at the power of the kit's view alone, about 4.4 mW at the workload's clock. This record covers the grid change
that brings the drop under the limit at that figure, judged on the placed database.

How the drop was judged
-----------------------

We used a probe that runs `analyze_power_grid` the way sign-off does: the database alone, the layer and cut
resistances of sign-off's extraction set on the technology layers, the instance powers of `signoff third-pass`, and
the M9 pins as ideal sources. The macros' power is sign-off's less the 2.5 mW that the old limits added (4.44 mW).
Instances that the third pass did not have take the mean power of their master. The placed database has no clock
tree, so the logic's share is somewhat low.

The earlier trial in the third-pass record read 31.4% on the placed database where sign-off read 19.1% on the final
one. It sourced the flow's setup, and the `set_layer_rc` values there take the place of the layers' sheet
resistances in the solver. Without them the probe on the third pass's final database gives exactly sign-off's
figures:

::

    VDD  Worstcase IR drop: 1.20e-01 V   Percentage drop  : 19.09 %
    VSS  Worstcase IR drop: 1.24e-01 V   Percentage drop  : 19.74 %

That trial set both of its grids up the same way, so its comparison stands, but its figures were about 1.6 times
too high.

Cause and fix
-------------

Each macro met the mesh only through the logic's one or two 0.12 um M5 straps of each net that cross it, and one or
two M5 to M8 stacks of two cuts a level (14.1 ohm each). The solver feeds a macro's current into the centre of each
of its M4 rails, so the drop also depends on how close a strap of the same net lies to the middle of the macro.

- Each macro now has a pdngen grid of its own. The earlier attempt stopped with PDN-1030 because
  `define_pdn_grid -instances` matches regular expressions and reads its argument as a list. With the name's dots,
  brackets and backslashes escaped and the pattern passed as a one-element list, every instance is found, so the
  macros did not have to move to a common period.
- Each grid places four pairs of 0.216 um M5 straps over the macro's rails, at 0.176 um modulo 0.32 um and at least
  0.32 um inside its edges, and joins them to M8 by stacks of two by two cuts (7.05 ohm).
- M8 runs at 6.4 um instead of 12.8 um, so three M8 straps of each net cross every macro. Each macro gets 12 stacks
  per rail against the eight that the specification's derivation asks for (section Power grid, Stacks per macro).

.. list-table:: Trials on the third pass's placed database, macros at 4.44 mW
   :header-rows: 1

   * - grid
     - VDD, %
     - VSS, %
     - M6 shapes on a reserved track
   * - as built (run third-pass)
     - 12.29
     - 12.63
     - 0
   * - grid per macro, 0.12 um straps every 1.28 um, M8 at 12.8 um
     - 5.92
     - 5.99
     - 60
   * - the same with M8 at 6.4 um
     - 2.11
     - 2.13
     - 0
   * - the same with the straps every 0.64 um
     - 1.27
     - 1.22
     - 0
   * - 0.216 um straps every 1.28 um, stacks of two by two cuts (chosen)
     - 1.26
     - 1.22
     - 0
   * - the chosen grid with M8 0.96 um wide and 0.64 um apart
     - 1.36
     - 1.35
     - 60
   * - the chosen grid with M8 1.6 um wide and 1.28 um apart
     - PDN-0179
     -
     -

Straps every 0.64 um give the same drop as the wider straps every 1.28 um, but leave M5 over the macros almost
without tracks, so we kept the wider ones.

The bank's two macro rows stand 2.64 um apart, because the upper row is rounded to the 2.16 um grid, and one cell row
of 0.27 um is left between the two halos. pdngen sees the logic's short M5 straps there with no M8 strap above them
and repairs them with a thin VDD strap on M8 (y 33.106 to 33.206 um). The stacks into it sit at its centre. With the
chosen grid that centre lies inside the mid-band; both rows in the table with 60 shapes moved it onto a reserved M6
track (all 60 at y 33.236 um), and with a 1.28 um M8 spacing pdngen could not place it at all:

::

    [WARNING PDN-0178] Remaining channel (105.7160, 33.0720) - (203.0400, 33.4080) on M5 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Moving the upper row down to exactly two halos above the lower one (34.08 um) removed the row and let pdngen pass
with the 1.28 um spacing, but 34.08 um is off the 0.27 um row grid, which `check_flow.tcl` does not allow:

::

    FAIL macro u_store_data.g_thread\[4\].u_bank_high.u_sram at (123768, 34080) is off the site and row grid

So the macros stay where the third pass put them.

Result
------

The flow of commit 7cc44e2 was run from the floorplan through detailed placement (`make flow-place FLOW_THREADS=4`,
log `build/flow-place.log`), and the probe read its placed database with the grid as the flow built it:

.. list-table:: Placed database, macros at 4.44 mW
   :header-rows: 1

   * - grid
     - VDD worst, mV
     - VSS worst, mV
     - VDD average, mV
     - four-cut stacks per macro and rail
   * - as built (run third-pass)
     - 77.4 (12.29%)
     - 79.6 (12.63%)
     - 3.9
     - none (one or two of two cuts)
   * - this record
     - 7.8 (1.23%)
     - 7.5 (1.20%)
     - 0.7
     - 12

With the macros at sign-off's former 6.9 mW the same database reads 1.93% and 1.87%. The worst places:

.. list-table::
   :header-rows: 1

   * - instance
     - VDD, mV
     - VSS, mV
   * - `u_store_data.g_thread[0].u_bank_high`
     - 7.8
     - 7.5
   * - `u_store_data.g_thread[4].u_bank_high`
     - 7.7
     - 7.5
   * - `u_store_data.g_thread[3].u_bank_low`
     - 7.6
     - 7.1
   * - `u_store_data.g_thread[7].u_bank_low`
     - 7.6
     - 7.1
   * - `place5582` (buffer in the pin channel of thread 6, x 162.4 um)
     - 7.5
     - 6.6
   * - `u_store_data.g_thread[5].u_bank_high` (the worst of the third pass)
     - 7.1
     - 7.5

The worst drop of any instance in 10 um tiles of the lower band (VDD, mV; the bank takes x from 109 to 199 um):

::

      y\x     0   10   20   30   40   50   60   70   80   90  100  110  120  130  140  150  160  170  180  190  200
       60   1.2  1.0  0.9  0.8  0.8  0.9  0.8  0.9  1.3  1.7  2.4  3.0  2.8  3.0  2.9  2.1  1.8  1.2  1.0    -  0.5
       50   0.9  1.0  0.8  0.8  0.8  0.9  1.0  1.0  1.1  1.5  1.9  2.4  2.5  2.7  2.7  2.2  1.8  1.2  1.2  1.0  1.0
       40   1.1  1.0  0.9  0.6  0.9  1.1  1.1  0.7  1.0  1.2  1.3  7.3  7.7  6.6  7.1  6.9  7.5  6.6  7.6  6.9  0.1
       30   0.8  0.6  0.5  0.6  0.6  0.7  0.8  1.0  1.0  0.8  0.8  2.2  1.8  4.0  4.1  0.7  7.2  1.0  1.2  1.4  0.1
       20   0.8  0.5  0.5  0.6  0.7  0.6  0.9  0.8  0.8  0.7  0.6  7.4  7.8  6.7  7.2  7.0  1.7  6.6  7.6  7.0  0.2
       10   0.7  0.4  0.4  0.7  0.8  1.0  1.2  1.5  6.6  6.8  1.4  1.1  0.9  1.2  1.4  0.8  1.5  0.7  1.2  1.5  0.9
        0   0.5  0.5  0.5  1.8  2.1  2.2  2.3  3.1  3.5  3.3  1.9  1.3  1.2  1.0  1.0  1.0  1.1  1.2  1.2  1.3  1.3

The macros now spread over 6.4 to 7.8 mV, and no instance in the upper half of the L drops more than 1.5 mV.

The floorplan check and both modes of the flow check pass on this placed database (`make flow-check`):

::

    pass 402 reserved M6 tracks out of the routing grid and free of power shapes
    pass 642 reserved M7 tracks out of the routing grid and free of power shapes
    check_flow: constraints, macros and supplies clean
    check_floorplan: all targets held

Placement and congestion
------------------------

The floorplan is unchanged. The new placement differs from the third pass's only through the grid's blockages, so
the timing differences below are the placer's spread, not a gain of the grid.

.. list-table:: Detailed placement (`reports/3_4_placed.rpt`) and its trial global route (`3_4_placed_routed.rpt`)
   :header-rows: 1

   * - figure
     - run third-pass
     - this record
   * - cells, utilization
     - 52,009, 55.4%
     - 51,964, 55.4%
   * - WNS, placement wires
     - +1.9 ps
     - +30.3 ps
   * - WNS, TNS, endpoints, trial route
     - -46.6 ps, -636.9 ps, 32
     - -12.6 ps, -56.3 ps, 8
   * - slew violations, trial route
     - 25
     - 17
   * - overflow, wire length
     - 0, 725,072 um
     - 0, 727,960 um
   * - M5, M6, M7 resources
     - 644,602, 431,520, 430,079
     - 630,236, 429,709, 428,734

The macro straps take 2.2% of M5; M6 and M7 lose 0.4% and 0.3% to the stacks.

Not checked
-----------

- `signoff run signoff/lmq.toml --only ir` was not run; it needs the final database. The probe reproduces sign-off on
  the third pass's final database, but the final figures will also carry the clock tree's current.
- `make check-rules` was not run, as it needs a routed database. The floorplan check applies the same keep-out to
  every power shape.
- The DRC deck did not see the new stacks. Their cut pitch of 0.08 um leaves 0.048 um between V6 cuts (the deck
  wants 0.045), and their 0.134 um landings on M6 and M7 are not among the layers' table widths, as the 0.054 um
  landings of the first grid were not either.
- M8 keeps the first grid's 0.32 um between the 1.6 um VDD and VSS straps, and so does M9. The technology LEF asks
  1.0 um between wires that wide. The third pass's deck and the router's check passed them, but a stricter deck
  would not. The 1.28 um spacing that the rule needs fails on the repair strap above.
- The single cell row between the bank's macro rows is fed through pdngen's repair strap, and its stacks avoid the
  reserved tracks only because of where the row lies.
