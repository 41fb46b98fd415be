Power grid against the reserved tracks
======================================

The grid joins the M5 straps to the M8 and M9 mesh through V5 to V7 stacks, and every fifth M6 and M7 track must stay
free of block metal. We first obstructed the reserved tracks in the floorplan stage and then ran pdngen. It refused
every M5 to M8 stack and stopped, with no strap left on M5::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (174.9600, 108.0090) on M5 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

Two faults stacked up. pdngen tests a stack against obstructions at the full size of the strap crossing (M5 width by
M8 width, 0.12 by 1.6 um) before it cuts the stack down to the rows and columns that ``-max_rows`` and ``-max_columns``
allow, so every crossing touched a reserved track. Separately, our strap offsets assumed that ``-offset`` places the
strap's lower edge. It places the strap's centre, so with the obstructions removed, all 1,326 M6 landings still sat on
a reserved M6 track (for example a landing from 43.156 to 43.276 um over the track at 43.216 um).

Fix
---

- The strap offsets now put every M5 and M8 strap centre at 0.176 um modulo 0.32 um, mid-way between two reserved
  tracks, and the VDD and VSS straps of a pair stand a whole number of 0.32 um periods apart.
- The stacks are one column by two rows with a cut pitch of 0.08 um, so each landing is about 0.05 by 0.11 um and
  the V6 cuts keep the 45 nm spacing of the deck.
- The reserved-track obstructions are added after pdngen, in the same stage. The floorplan check then proves that no
  power shape comes within a spacing of a reserved track.

.. list-table::
   :header-rows: 1

   * - run
     - M5 straps per net
     - M6 landings on a reserved track
     - M7 landings on a reserved track
     - pdngen
   * - obstructions first, edge offsets
     - 0
     - (no stack built)
     - (no stack built)
     - PDN-0179
   * - no obstructions, edge offsets
     - 34
     - 1,326 of 1,326
     - 0 of 884
     - passes
   * - centre offsets, obstructions after pdngen
     - 34
     - 0
     - 0
     - passes

These runs used a trial netlist of the same outline and macros, before the RTL was complete. The grid's static drop has
not been analysed yet. It is judged by sign-off's ir check with 2.5 mW for each macro, and the stack count (two cuts
for each V5, V6 and V7 layer at every M5 and M8 crossing) is the first suspect if it fails.

.. figure:: power-grid-reserved-tracks.png

   One M5 to M8 stack (the outlined cut pair) on the VSS strap, between reserved M6 tracks (horizontal) and reserved
   M7 tracks (vertical), 3 by 2.4 um, with M8 and M9 hidden.
