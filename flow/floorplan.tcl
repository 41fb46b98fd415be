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
# A band of three M2 tracks (0.108 um) along the notch's inner edges keeps M2 and M3 wires off the notch. Routes
# that ran on M3 beside the left edge and dropped to M2 there left a spacing marker against the notch obstruction
# that no router iteration cleared: in the timing ECO of closure runs 5, 6 and 8, and in the block's route of
# closure run 9. The band lies in the 2.16 um margin between the core and the notch, where no cell stands. In the
# ECO alone it cleared run 8's marker but stood on older wires in run 9 (records Closure run 8 and Clock trunks kept
# by the trunk stage), so it is part of the floorplan.
set band [expr {round(0.108 * $dbu)}]
set x0 [expr {round($notch_x * $dbu)}]
set y0 [expr {round($notch_y * $dbu)}]
foreach name {M2 M3} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [expr {$x0 - $band}] [expr {$y0 - $band}] $x0 [expr {round($height * $dbu)}]
    odb::dbObstruction_create $block $layer $x0 [expr {$y0 - $band}] [expr {round($width * $dbu)}] $y0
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
