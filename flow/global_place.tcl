source [file dirname [info script]]/setup.tcl
source $flow/padding.tcl

# GLOBAL PLACEMENT
# Pins and macros are fixed by the floorplan, so the placer runs once, timing and routability driven.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

global_connect
write_db $::env(LMQ_OUT)
