Clock trunks kept by the trunk stage
====================================

The fifth attempt at the clock trunk rule. The fourth (record Detailed route from the trunk stage) routed the block
from the trunk stage, whose trunks keep their wires on M5 to M7 because they are FIXED, and sign-off then found
5,732 minimum-area markers, 42 spacing markers against the power grid and 6 shorts on the trunks. This record finds
the cause of each, shows the changes of commit b6fd093 on closure run 8's global route, and names the whole run that
judged them (record Closure run 9).

Causes
------

Minimum area and the GDS
  The DEF of closure run 8's trunk study shows every patch of a trunk wire written as an empty box at the origin::

      - clk ( PIN clk ) ( delaybuf_33_clk A ) ( clkbuf_0_clk A ) + USE CLOCK
        + FIXED M3 ( 98001 124695 ) ( * 124716 )
        ...
        NEW M2 ( 98001 124695 ) RECT ( -98001 -124695 -98001 -124695 )

  The router's own wire of the same net in closure run 8 has ``RECT ( -23 -9 0 9 )`` there. The stage's FIXED copy
  took a patch's box from ``dbWire getShape`` at the decoder's junction, and that call returns an empty shape for a
  patch; the copy's own check compared the wires through ``dbWirePathItr``, which leaves patches out, so it passed.
  The scripting interface has no way to read a patch's offsets (``dbWireDecoder getRect`` takes four integer
  references, which neither the Tcl nor the Python binding can pass). Every trunk via stack lost its landing
  patches, hence the minimum-area markers, and the empty boxes are the 6,343 database shapes that the GDS lacked.

Spacing to the grid and shorts
  Of the first trunk run's 328 violations on closure run 7's global route, 51 name a second net; the rest lie
  between one trunk and the stage's own blockages, which are gone when the database is written. Of the 51, 46 are
  M5 spacing (42) or shorts (4) between a trunk and a VDD or VSS strap, at the strap pairs every 5.12 um. A pair is two 0.12 um straps 0.2 um apart, and
  M5's spacing table asks 0.072 um beside a wire wider than 0.025 um, so no via landing (0.048 um wide on M5) fits
  between them, while the M4 islands of 0.2 um gave a pin under a pair no room to leave it. Two of the others were
  M2 shorts between a trunk and another net (``net1995``, ``net1679``), the two M2 shorts that sign-off found, and
  three were spacing to the rails on M3 and M4.
  The second run took out only nets with low shapes and ran iteration 0 alone, and the FIXED copy then hid the rest
  from every later router iteration.

Changes (commit b6fd093)
------------------------

- ``flow/trunks.tcl`` writes the DEF of the routed trunks, takes each patch's offsets from it in the decoder's
  order, encodes the wire again with FIXED, writes the DEF again and stops the stage unless each trunk net's DEF is
  the same text as before with ``+ FIXED`` for ``+ ROUTED``. On closure run 8's routed database, this copy of all
  2,035 clock nets with wiring (19,757 patches) gave no difference, and with one patch set to zero it reported the
  net.
- The M4 islands reach 0.45 um left and right of an access point (M2 and M3 keep 0.2 um), so a trunk can leave a
  strap pair on M4 before it rises to M5. With the 0.04 um clearance that stays within the rule check's 0.57 um.
- A violation of the trunk route is real unless it lies between one net and the stage's blockages only. The second
  run takes out again the trunk nets of every real violation of the first, routes them with the same six
  iterations, and a net that still has one keeps ROUTED wiring, so that the block's route repairs it.
- The detailed route starts from the trunk stage (``mk/flow.mk``).
- The ECO leaves FIXED wires at its markers alone and counts trunk nets among the nets that it routes again, and
  keeps its M2 and M3 wires 0.108 um off the notch during its routes (record Closure run 8, Keep-away study).
- ``flow/scan_stitch.tcl`` removes unused tie cells in the order of their net names (see Repeatability below).

Study on closure run 8's global route
-------------------------------------

A clone of b6fd093 took closure run 8's build folder up to ``5_1_grt.odb`` and ran ``make flow-route`` (eight
threads for the trunk stage, twelve for the route; closure run 9 ran beside the route).

.. list-table::
   :header-rows: 1

   * - step
     - fourth attempt (closure run 7's global route)
     - this study (closure run 8's global route)
   * - first trunk run, violations after iterations 0 to 5
     - 824, 481, 483, 361, 334, 328
     - 663, 313, 305, 239, 217, 211
   * - real violations after the first run
     - 51 (46 on M5 against a strap, 2 M2 shorts with other nets)
     - 16 on 15 trunk nets (14 M5 spacing to a strap, 2 on M4 against VSS, none with another signal net)
   * - second trunk run
     - iteration 0 only, on nets with low shapes (none)
     - the 15 nets, 11, 5, 2, 2, 0 violations
   * - trunk nets with FIXED wiring
     - 878, 51 real violations hidden
     - 878, none with a violation left
   * - stage time
     - 14 minutes
     - 12 minutes (access 1, runs 5 and 5.5)
   * - ``check_rules`` on the stage
     - PASS
     - PASS (0 trunk shapes away from pins, 26,227 low shapes at pins)
   * - detailed route of the block
     - 0 after iteration 11
     - 26,014; 2,769; 1,835; 146; 58; 47; 47; 12; 12; 7; 5; 5; 2; 2; 2; 2; 1; 43; 9; 8; 8; 0 (iteration 21),
       598,879 um, 821,355 vias, 45 minutes beside closure run 9
   * - ``check_rules`` on the routed database
     - PASS
     - PASS, padding and reserved tracks 0

The two markers that held from iteration 12 to 16 were M6 spacing between signal nets and a VSS shape at
(147.3, 35.0) um in the bank, not a trunk. The study stopped at the route; the ECO, the final stage and sign-off were
judged in closure run 9.

Repeatability
-------------

Closure runs 7 and 8 gave different global routes (700,850 and 700,881 um) at the same commit's flow files and
thread counts, which records Closure run 7 and Closure run 8 put down to the global router. Hashes of every
instance's place and master show that the two runs' databases agree up to ``3_2_stitched.odb`` in those figures
but differ after the placement repair (``3_3_repaired.odb``), while the bytes of ``3_2_stitched.odb`` already differ
in 44 places. The placement repair, run again on each run's stitched database, gave that run's own result four
times at one, two and eight threads. The scan stitch collected the scan outputs' tie nets by handle and removed them
in ``lsort -unique`` order of the handles, whose text holds memory addresses, so the order of removal, and with it
the ids that the database hands out to the repair's new cells, depended on the process's memory layout. Sorted by
name, two stitch runs gave byte-identical databases. Whether the whole flow now repeats is judged by closure run 9
against a second run, which was not made.
