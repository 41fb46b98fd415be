Clock trunks kept by the trunk stage
====================================

The fifth attempt at the clock trunk rule. The fourth (record Detailed route from the trunk stage) routed the block
from the trunk stage, whose trunks keep their wires on M5 to M7 because they are FIXED, and sign-off then found
5,732 minimum-area markers, 42 spacing markers against the power grid and 6 shorts on the trunks. This record finds
the cause of each, shows the changes of commits b6fd093 and 29e9de2 on closure run 8's global route and on two
whole runs, and names the run that closed the rule (record Closure run 10).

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
  Of the first trunk run's 328 violations on closure run 7's global route, 51 name a second net; the rest lie between
  one trunk and the stage's own blockages, which are gone when the database is written. Of the 51, 46 are M5 spacing
  (42) or shorts (4) between a trunk and a VDD or VSS strap, at the strap pairs every 5.12 um. A pair is two 0.12 um
  straps 0.2 um apart, and M5's spacing table asks 0.072 um beside a wire wider than 0.025 um, so no via landing
  (0.048 um wide on M5) fits between them, while the M4 islands of 0.2 um gave a pin under a pair no room to leave it.
  Two of the others were M2 shorts between a trunk and another net (``net1995``, ``net1679``), the two M2 shorts that
  sign-off found, and three were spacing to the rails on M3 and M4. The second run took out only nets with low shapes
  and ran iteration 0 alone, and the FIXED copy then hid the rest from every later router iteration.

Changes (commits b6fd093 and 29e9de2)
------------------------------------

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
- The ECO leaves FIXED wires at its markers alone and counts trunk nets among the nets that it routes again.
  b6fd093 also kept the ECO's M2 and M3 wires 0.108 um off the notch during its routes (record Closure run 8,
  Keep-away study); 29e9de2 makes that band part of the floorplan instead (Closure run 9 below).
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

Closure run 9 (stopped)
-----------------------

Closure run 9 was ``make signoff`` from an empty build folder in a fresh clone of b6fd093, begun at 22:47 beside the
study's route and stopped in its first ECO pass at 00:32.

- Trunk stage (23:08 to 23:19): 631, 293, 305, 237, 214, 207 violations in the first run, 20 of them real on 16
  trunk nets; the second run routed 17 nets again (16 for real violations, one for a low shape) in 15, 5, 2, 2, 0;
  878 trunk nets with FIXED wiring.
- Detailed route (23:19 to 23:47): 26,118; 2,741; 1,737; 207; 50; 30; 30; 5; 5; 3; 3; then 2 in every later
  iteration, 599,069 um. The two markers are one M2 spacing violation against the notch obstruction, counted
  twice, on ``net10536`` at (102.587, 72.270) um: the net runs up M3 on the last track before the notch's left edge
  (x = 102.573 um) from y = 62.7 to 72.279 um and drops to M2 there. It is the marker that the ECO's first route had
  left in closure runs 5, 6 and 8, here in the block's own route.
- First ECO pass: 504 nets routed again, none of them a trunk. With the ECO's temporary keep-away band on M2 and M3,
  ``net10536``'s M3 wire now lay inside an obstruction, and the ECO's router went 3,378; 228; 107; 34; 25; 25; 22;
  22; then 18 for ten iterations and 17. The run was stopped there, because the band judged wires that the ECO had
  not routed.

To judge the trunks at sign-off without the ECO, a scratch clone of b6fd093 took run 9's build folder up to the
route and made the final database from the routed one (``FLOW_FINAL_FROM=route``, four threads), and
``signoff run signoff/lmq.toml --only routing,lvs`` ran on it::

    PASS  lvs          7 of 7 items passed, 101 s
    FAIL  routing      5 of 7 items passed, 342 s
            fail rules/Corner_Spacing/M5: 1 ...: delaynet_31_clk and net7572 at 8.004 37.310 um
            fail rules/Metal_Spacing/M2: 1 ...: net10536 and obstruction: ... at 102.594 72.279 um

Against the fourth attempt's 5,816 routing markers and LVS failure, LVS passes (no database shape missing from the
GDS, no short), every patch in the DEF has its offsets (``RECT ( -23 -9 0 9 )`` on ``clk``, none written as a box at
the origin), and two markers are left: the notch marker above, and one M5 corner spacing marker between the trunk
``delaynet_31_clk`` (FIXED) and the signal net ``net7572``, whose M5 via landings stand 0.024 um apart in x and
about 0.056 um in y. The router never reported the second one. Made ROUTED again in a scratch session, the trunks
went through one check-only iteration of the router (``detailed_route -droute_end_iter 0``, 282 s at six threads),
which reported the notch marker alone, so the router's own rule check does not see that corner in either wiring
type; it is not a rule that FIXED wiring hides.

Commit 29e9de2 therefore makes the band part of the floorplan, 0.108 um on M2 and M3 along the notch's inner edges,
in the 2.16 um margin where no cell stands, so that the trunk stage, the block's route and the ECO all keep off it,
and removes the ECO's temporary band.

Closure run 10
--------------

``make signoff`` from an empty build folder in a fresh clone of 29e9de2 ended in SIGNOFF PASS with every own
script passing, ``check_rules`` with 0 trunk shapes on M1 to M4 away from their pins (878 trunk nets, 26,242 low
shapes at their pins), the block's route at 0 after iteration 15, and both ECO routes at 0, none of the ECO's
re-routed nets a trunk (record Closure run 10). This is the fifth attempt at the rule, and it closes it.

Repeatability
-------------

Closure runs 7 and 8 gave different global routes (700,850 and 700,881 um) at the same commit's flow files and thread
counts, which records Closure run 7 and Closure run 8 put down to the global router. Hashes of every instance's place
and master show that the two runs' databases agree up to ``3_2_stitched.odb`` in those figures but differ after the
placement repair (``3_3_repaired.odb``), while the bytes of ``3_2_stitched.odb`` already differ in 60 places. The
placement repair, run again on each run's stitched database, gave that run's own result: six times at one, two and
eight threads from closure run 8's, once at four threads from closure run 7's. The scan stitch collected the scan
outputs' tie nets by handle and removed them in ``lsort -unique`` order of the handles, whose text holds memory
addresses, so the order of removal, and with it the ids that the database hands out to the repair's new cells,
depended on the process's memory layout. Sorted by name, two stitch runs gave byte-identical databases. Whether the
whole flow now repeats is not shown: closure runs 9 and 10 ran different floorplans, and no second run of one commit
was made.
