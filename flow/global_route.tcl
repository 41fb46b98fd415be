set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow/padding.tcl
source $flow/report.tcl

# GLOBAL ROUTE
# A quarter of M2 to M5 is held back for pin access and vias, as the platform does. Planned at full capacity, the
# second pass left the detailed router 110,897 violations after its first iteration. M6 and M7 give up their
# reserved tracks instead.
set_global_routing_layer_adjustment M2-M5 0.25
# The clock layer range binds the clock nets above the leaves, which the tree's leaf buffers and the clock gates
# drive from M5 to M7. Leaf nets take the signal layers.
# Without resistance-aware layer assignment, long nets stayed on M2 and M3 at 36 to 46 ohm/um while M7 carried 1% of
# its capacity. A 435 um net there took 630 ps, and WNS fell from +3 ps after the tree to -928 ps.
global_route -verbose -resistance_aware -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route

# REPAIR ON THE ROUTE'S WIRES
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose
report_stage 5_1_repaired
report_path_families 5_1_repaired
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/5_1_repaired.hold.rpt

# ANTENNAS
# The kit has no diode cell, so long nets are broken by jumpers to a higher layer.
repair_antennas -jumper_only -iterations 3
global_connect
write_db $::env(LMQ_OUT)
