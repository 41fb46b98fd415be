set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow/padding.tcl
source $flow/report.tcl
source $flow/fill.tcl

# DETAILED ROUTE
# The clock trunks arrive from the trunk stage with FIXED wiring. From iteration 3 on the router rips up routed
# wiring at every violation, FIXED wiring only in its near-violation iterations (23, 30 and every seventh after).
# It reports no violation between FIXED wiring and the power grid either, so the trunks' violations against the
# grid (32 in closure run 1, most of them spacing to the M5 straps) are left to an independent DRC.
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
check_antennas -report_file $reports/5_2_antennas.rpt

# FILL
place_fillers
check_placement -verbose
global_connect
write_db $::env(LMQ_OUT)
