Clock trunks through the detailed route
=======================================

The rule check allows no clock-trunk wire on M1 to M4 farther than one global-routing cell (0.57 um) from the
net's own pins. The trunk nets are the clock nets from the ports down to the last stage before the flops, 835 of
them in closure run 1. The trunk stage (commit ac4fd66) routes them alone before the detailed route, with M2 to M4
blocked outside small islands at their pins. This record shows what the detailed router does with them afterwards,
and how commit 4a6f9e5 keeps them in place. Every run used four threads, closure run 1's databases (RTL 6ae347c)
unless named otherwise, and the scripts of the commit given, run by hand as ``mk/flow.mk`` runs them.

Trunk stage
-----------

Run clock-trunks-stage took ``5_1_grt.odb`` of closure run 1 through ``pin_access`` (``flow/pin_access.tcl`` in the flow) and the two runs of ``flow/trunks.tcl`` of ac4fd66. The first run routed all trunks in iterations 0 to 5
(796, 368, 327, 275, 261 and 254 violations, most of them against its own blockages), 22.5 minutes of the router in
26 minutes. The second run found no trunk to route again. The rule check on its output::

    clock_trunk_nets 835
    clock_trunk_low_layer_shapes 25224
    clock_trunk_violations 0
    padding_violations 0
    reserved_track_violations 0
    PASS check_rules

The second run of 4a6f9e5 on the stage's output (run clock-trunks-fixed-stage) writes ``trunk nets with FIXED
wiring: 835`` and passes the rule check with the same figures.

How the router treats routed nets
---------------------------------

We read the detailed router's source (OpenROAD ``src/drt``, public repository, a version close to the installed
26Q2 build):

- ``io::Parser::updateNetRouting`` (``io/io.cpp``) marks a net that arrives with wiring as having initial routing,
  and as fixed when its first path has the FIXED wiring type.
- ``FlexDR::main`` (``dr/FlexDR.cpp``) runs the fixed strategy table of 65 iterations. Iterations 0 to 2 rip up every
  net in a tile. When any net arrives routed they run in incremental mode for iterations 0 to 2 only, and when any
  net is fixed, in every iteration of that kind (17, 25, 33 and on as well).
- In incremental mode a tile routes only the nets without initial routing, and ``FlexDRWorker::canRipup``
  (``dr/FlexDR_init.cpp``) refuses to rip up the others. From iteration 3 on the tiles rip up the nets at each
  violation, and ``canRipup`` refuses only fixed nets and nets without guides.
- The near-violation iterations (23, 30, 37, 44, 51 and 58) rip up every net with a shape near a violation in
  ``FlexDRWorker::initRipUpNetsFromMarkers`` and check no fixed flag.
- The router keeps no layer range of a net's own. ``-bottom_routing_layer`` holds for the whole run, and
  ``FlexGridGraph::initEdges`` then leaves only via edges on the layers below. We found no use of dont_touch in the
  rip-up code.

Routed trunks therefore survive iterations 0 to 2 only.
FIXED wiring is the one attribute that keeps them through the repair iterations.

Trunks routed alone
-------------------

Runs clock-trunks-routed and clock-trunks-fixed took the output of run clock-trunks-stage, cleared the guides of
the 58,472 other nets so that only the trunks took part, and ran ``detailed_route -droute_end_iter 4`` with a
database written after every iteration. The wires of every trunk net were compared shape for shape with the input:

.. list-table::
   :header-rows: 1

   * - run
     - trunk wiring
     - violations after iterations 0 to 4
     - trunk nets moved after iterations 0 to 4
     - ``clock_trunk_violations``
   * - clock-trunks-routed
     - ROUTED
     - 32, 32, 32, 3, 3
     - 0, 0, 0, 29, 28
     - 21 (FAIL)
   * - clock-trunks-fixed
     - FIXED
     - 0 (the route stops)
     - 0
     - 0 (PASS)

All 32 violations are trunk wires against VDD or VSS: 30 spacing, one end-of-line keep-out and one short, 29 of
them on M5 beside the straps. Iteration 3 cleared 29 by routing the nets again, partly on M2 to M4::

    trunk on a low layer: clknet_3_6__leaf_clk M4 (59.685 20.016) (63.096 20.040)
    FAIL check_rules: 21 clock trunk shapes on M1 to M4 away from their pins

With FIXED wiring the same shapes gave no violation at all, so the router evidently checks nothing between a fixed
net and the power grid. The trunks' wiring was still FIXED after the router had written the database.

Mixed wiring
------------

Run clock-trunks-mixed repeated the trunk-only route on the same input with FIXED wiring on 805 trunk nets and
routed wiring left on the 30 nets named in the 32 violations against the power grid, so that the repair
iterations had work to do beside fixed nets:

.. list-table::
   :header-rows: 1

   * - trunk wiring
     - nets
     - moved by iterations 3 and 4
     - wiring after the route
   * - FIXED
     - 805
     - 0
     - FIXED
   * - ROUTED
     - 30
     - 28
     - ROUTED

The violations went 32, 32, 32, 3, 3, and the rule check failed with the same 21 shapes as run
clock-trunks-routed. All low trunk wire of that run therefore came from these 30 nets.

Run clock-trunks-third-pass was meant to show the same on the whole block: the third pass's routed database (its 804
trunk nets given FIXED wiring) through ``detailed_route -droute_end_iter 3``. Iteration 0 alone took 15 minutes and
reported 29,375 violations, and we stopped the run in iteration 1, before the first repair iteration.

Spacing to the power grid
-------------------------

FIXED wiring hides the trunk stage's 32 violations against the power grid from the router, and no later stage sees
them. Run clock-trunks-grid tried to clear them in the trunk stage: its second run also routed again, alone and in
iteration 0, the 30 trunk nets named in such violations. It left 33 violations against the grid (14 spacing, 13
end-of-line keep-out, 5 corner spacing, one end-of-line spacing) and put one trunk on M2
(``clock_trunk_violations 1``), so we did not keep it.

Not run and open
----------------

- In the flow the stage is ``make flow-trunks``, from the global route, and the detailed route does not start from
  its database yet, because of the hidden violations against the grid below.

- No full detailed route of the block was run with the trunk stage in front of it, and no repair iteration of the
  whole block with FIXED trunks, so convergence with FIXED trunks is not shown. The router never runs its full
  rip-up with a fixed net present, which may slow it.
- The runs above show that the repair iterations leave FIXED trunks alone. None of their 32 violations named a
  fixed trunk beside a net that could move, so that case rests on ``canRipup`` alone.
- The near-violation iterations (23 and on) can still move a fixed trunk. Closure run 1 stood at 5,770 violations
  after iteration 8. A route that reaches iteration 23 needs the rule check on its trunks, and the flow has no repair
  for a trunk moved there. The trunk stage's second run was not tried on a routed database, where its blockages
  would lie over every other net's wires on M2 to M4.
- The 32 trunk violations against the power grid are open. Most lie where a trunk comes up to M5 beside a strap,
  probably because the islands (0.2 um) leave the router too little room to move the via stack.
- The ECO stage's detailed route was not run. It should keep the trunks for the same reason, because the router
  left their wiring FIXED.
- The source was read in the public repository, not in the installed build. The three trunk-only runs confirm it
  for iterations 0 to 4.
