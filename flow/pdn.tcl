source [file dirname [info script]]/setup.tcl
source $flow/$::env(DESIGN_NAME)/pdn.tcl
pdngen

# The reserved tracks are obstructed only now. pdngen would test each M5 to M8 stack against them at its full
# size before cutting it down, and refuse them all. The strap positions keep every landing clear.
source $flow/reserved_tracks.tcl
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(LMQ_OUT)
