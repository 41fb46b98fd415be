source [file dirname [info script]]/setup.tcl
source $flow/padding.tcl
source $flow/report.tcl
source $flow/image.tcl

# DETAILED PLACEMENT
# No optimize_mirroring: it visits nets of equal wire length in the order of their addresses in memory, so two runs
# of one commit mirrored different cells (record Release 1.2 rebuilds).
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage 3_4_placed
report_path_families 3_4_placed
write_db $::env(LMQ_OUT)

# CONGESTION
# A trial global route for the congestion map and the timing on its wires. The database above is written without it.
global_route -allow_congestion -verbose -congestion_report_file $reports/3_4_congestion.rpt
estimate_parasitics -global_routing
report_stage 3_4_placed_routed
report_path_families 3_4_placed_routed
save_layout $reports/3_4_placed.png
