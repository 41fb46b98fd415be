source [file dirname [info script]]/setup.tcl
source $flow/padding.tcl

detailed_placement
check_placement
global_connect
write_db $::env(LMQ_OUT)
