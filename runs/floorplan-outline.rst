L-shaped outline
================

The plan asks for a 1.6:1 rectangle with its upper-right quarter left to the L1 tag array. We tried first whether
OpenROAD 26Q2 takes such an outline as it is. ``initialize_floorplan`` accepts a six-corner polygon for both the die
and the core::

    [INFO IFP-0106] Initializing floorplan in polygon mode.
    [INFO IFP-1002] Added 392 polygon-aware rows for site asap7sc7p5t.
    [INFO IFP-0997] Completed polygon-aware row generation using 6 vertices

Rows stop at the notch, ``tapcell`` cuts and taps them, the placers keep to them, and ``place_pin`` puts pins on the
two notch edges when given their positions. So the block uses the polygon outline, and the notch holds no row. Two
tools still see only the bounding box, so the flow makes up for them:

- ``place_pin -force_to_die_boundary`` moves a pin meant for a notch edge out to the box's right edge, so every pin is
  placed at a computed position on its own edge instead.
- The router and pdngen would use the notch, so an obstruction covers it on every routing layer.

The floorplan check confirms that no instance, pin or power shape reaches into the notch.

.. figure:: floorplan-outline.png

   The floorplan at RTL daea541 with the grid left out: the notch obstruction, the store-data bank of 16 macros under
   it, the merged-load list on the bottom edge, tap columns and the pins by edge.

Size
----

The outline is sized in ``flow/lmq/floorplan.tcl`` from the synthesized cell and macro area at 50% utilization. With
a margin of 2.16 um between die and core, the core is the lower band plus the upper-left quarter, and the height is
solved for the target core area and rounded to 1.08 um.

.. list-table::
   :header-rows: 1

   * - RTL
     - cell area (um2)
     - macro area (um2)
     - core target (um2)
     - core (um2)
     - die (um)
     - notch (um)
   * - plan's estimate
     - 7,000
     - 1,840
     - 17,700
     -
     - 194 x 121
     - 97 x 61
   * - daea541, 12 entries
     - 7,468
     - 1,839
     - 18,614
     - 18,718
     - 207.36 x 129.60
     - 103.68 x 64.80

The synthesized cells are DFFHQN flops, so the scan flops (0.073 um2 more each), the split tie cells and the taps
raise utilization to 54.5% at the stitched placement. The outline stays as sized until RTL freeze.
