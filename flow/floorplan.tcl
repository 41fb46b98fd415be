source [file dirname [info script]]/setup.tcl
set design $flow/$::env(DESIGN_NAME)

set keepouts {}
source $design/floorplan.tcl
source $design/pins.tcl

# NOTCH
# The upper-right quarter belongs to the L1 tag array. The die polygon already keeps rows out, and an obstruction
# on every layer keeps the router and the power grid out.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
            [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
    }
}

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo

# KEEP-OUTS
# Placement blockages of the floorplan, made after the tap cells so that the rows are not cut around them.
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

report_design_area
write_db $::env(LMQ_OUT)
