source [file dirname [info script]]/setup.tcl
source $flow/padding.tcl
source $flow/report.tcl

# TIE CELLS
# Synthesis shares one tie cell per value. Each load gets its own beside it.
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_$primary_vt/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_$primary_vt/H
estimate_parasitics -placement
report_stage 3_2_stitched

# PORT BUFFERS
# Every port that switches gets its own buffer beside the pin, so that the outside driver and load see one gate
# and the wire across the block is driven from inside.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
repair_design
estimate_parasitics -placement

# SETUP REPAIR
# No hold repair before the clock tree: its latencies are not known yet.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
estimate_parasitics -placement
report_stage 3_3_repaired

global_connect
write_db $::env(LMQ_OUT)
