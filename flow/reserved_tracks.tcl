# RESERVED TRACKS
# Every fifth track of M6 and M7, counted from the first track of the grid, belongs to the core's own routes.
# A routing obstruction one wire wide covers each such track over the whole outline, so no signal, clock or
# power shape of the block can take it.
proc reserved_tracks {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    set reserved {}
    for {set index 0} {$index < [llength $positions]} {incr index $::env(RESERVED_TRACK_PERIOD)} {
        lappend reserved [lindex $positions $index]
    }
    return $reserved
}

set die [$block getDieArea]
foreach layer_name $::env(RESERVED_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half_width [expr {[$layer getWidth] / 2}]
    foreach position [reserved_tracks $layer_name] {
        if {[$layer getDirection] eq "HORIZONTAL"} {
            odb::dbObstruction_create $block $layer [$die xMin] [expr {$position - $half_width}] \
                [$die xMax] [expr {$position + $half_width}]
        } else {
            odb::dbObstruction_create $block $layer [expr {$position - $half_width}] [$die yMin] \
                [expr {$position + $half_width}] [$die yMax]
        }
    }
}
