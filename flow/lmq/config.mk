export DESIGN_NAME = lmq
export PLATFORM = asap7

# SYNTHESIS
# Slow corner, LVT first so flops and ties are LVT. No adder map and the speed script of ABC,
# because the stock full-adder map and RVT-first mapping leave an ASAP7 block of this size far short of 800 MHz.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_speed.script
export ABC_CLOCK_PERIOD_PS = 1250
export ABC_LOAD_IN_FF = 3.898
# DFFHQx4 has no scan twin, so it must never be mapped.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
# Each thread's share of the store CAM's drain read is mapped on its own, so that its cells pair entries of one band
# of the CAM only (record Closure run 1).
export SYNTH_KEEP_MODULES = lmq_store_read
# Twelve entries per thread place about 49,700 cells, nearest the planned 50,000 (sixteen place about 55,800).
export STORE_ENTRIES ?= 12

# FLOORPLAN
export PLACE_SITE = asap7sc7p5t
export CORE_UTILIZATION = 50
export ASPECT_RATIO = 1.6
# Fixed at RTL freeze (RTL 9a765f2, twelve store entries), where 50% starting utilization gave this height.
export OUTLINE_HEIGHT = 128.52
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export SCAN_FLOP = SDFHx1
export SCAN_CHAINS = 16

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export MAX_CLK_ROUTING_LAYER = M7
export RESERVED_LAYERS = M6 M7
export RESERVED_TRACK_PERIOD = 5

# PLACEMENT AND REPAIR
# The global placer counts the held CAM flops at its target density, so a CAM tile with 30% of its area held fills
# to 30% plus the target times the other 70%. At 0.62 (0.647 after the timing-driven growth) the lower CAM bands
# reached 75.9% of cell area in a 10 um tile, where the miss table and the fill unit press in. At 0.53 the same
# tiles come to about 69%.
export PLACE_DENSITY = 0.53
export SETUP_SLACK_MARGIN = 0
# Hold is repaired at both corners with a few picoseconds to spare for the routed wires.
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100

# CLOCK TREE
# SLVT tree buffers take about 15% off the insertion delay. Leaf clusters of up to 20 sinks within 25 um keep the
# clock-pin slew at TT under 60 ps: clusters of 30 within 80 um left 87 clock pins at up to 121 ps.
export CTS_VT = SL
export CTS_ARGS = -sink_clustering_size 20 -sink_clustering_max_diameter 25

# ROUTING
# The detailed router runs to its own limit of 64 iterations and stops earlier once no violation is left. Capped at
# two iterations, the third pass left 30,141 violations over the CAM.
export DETAILED_ROUTE_ITERATIONS = 64
# The router's result depends on its thread count, so the route and the ECO run at twelve threads whatever the
# rest of the flow takes.
export ROUTE_THREADS = 12
# The ECO repairs setup to 10 ps, because the nets that it routes again come back with other wires: on closure-2's
# route a repair to +0.7 ps read -2.1 ps once those nets were routed and extracted (record Closure run 3). On
# closure-4 the first pass's +10.1 ps read -14.3 ps, which the second pass starts from. Closure run 10's second pass
# lost 5.2 ps from its 10 ps, so the margin is now 15 ps, and the final setup keeps about 10 ps for a rebuild.
export ECO_SETUP_MARGIN = 15
# The ECO's hold repair keeps 8 ps at both corners, three more than the stages before it, because its buffers are
# the last and a rebuild's hold at FF came within 0.6 ps of the release run's (5.1 against 4.5 ps).
export ECO_HOLD_MARGIN = 8
# Slew and capacitance are repaired to 10% under Liberty's limits (288 ps for 320 ps) from the global route on. The
# release run ended at 319.4 ps, and a rebuild of the same commit at 343.3 ps once the second ECO pass had resized
# the loads of one buffer, so a repair to the limit itself is not repeatable.
export ELECTRICAL_MARGIN = 10
# Each of the trunk stage's two runs routes its trunks in up to six iterations (0 to 5). The stage took 12 minutes at
# eight threads on closure run 8's global route (record Clock trunks kept by the trunk stage).
export TRUNK_ROUTE_ITERATIONS = 5
