set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow/padding.tcl
source $flow/report.tcl
source $flow/image.tcl
estimate_parasitics -placement

# REPAIR
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
estimate_parasitics -placement
# Hold is mended with the kit's hold buffers (HB1xp67 to HB4xp67), which synthesis may not use. One of them does the
# work of a string of plain buffers, and the first pass placed 5,142 buffers here, most of them in the CAM column.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_skew > $reports/4_2_cts.skew.rpt
report_stage 4_2_cts
report_path_families 4_2_cts
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/4_2_cts.hold.rpt
write_db $::env(LMQ_OUT)
save_layout $reports/4_2_cts.png
