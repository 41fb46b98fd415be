set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow/padding.tcl
source $flow/report.tcl
source $flow/fill.tcl

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
check_antennas -report_file $reports/5_2_antennas.rpt

# FILL
place_fillers
check_placement -verbose
global_connect
write_db $::env(LMQ_OUT)
