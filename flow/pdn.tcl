source [file dirname [info script]]/setup.tcl
source $flow/$::env(DESIGN_NAME)/pdn.tcl
pdngen

# The strap positions keep every M6 and M7 landing clear of the reserved tracks.
source $flow/reserved_tracks.tcl
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(LMQ_OUT)
