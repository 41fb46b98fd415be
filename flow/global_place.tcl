source [file dirname [info script]]/setup.tcl
source $flow/padding.tcl

# STORE CAM
source $flow/$::env(DESIGN_NAME)/cam_place.tcl

# GLOBAL PLACEMENT
# Pins and macros are fixed by the floorplan, so the placer runs once, timing and routability driven.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# The CAM cells held for the placer are released, so that repair and detailed placement may move them.
foreach inst $cam_cells {
    $inst setPlacementStatus PLACED
}

global_connect
write_db $::env(LMQ_OUT)
