# The kit's own track grid of a layer, read from the platform's make_tracks script, and every fifth track of it
# from the first. The checks take the reserved tracks from here and not from the block's grid, which the flow edits.
proc kit_tracks {layer_name} {
    set file [open $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl]
    set text [read $file]
    close $file
    if {![regexp -line "^make_tracks $layer_name +-x_offset (\\S+) -x_pitch (\\S+) -y_offset (\\S+) -y_pitch (\\S+)" \
              $text -> x_offset x_pitch y_offset y_pitch]} {
        error "no make_tracks line for $layer_name in the platform"
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$horizontal} {
        set low [$die yMin]
        set high [$die yMax]
        set offset [expr {round($y_offset * $dbu)}]
        set pitch [expr {round($y_pitch * $dbu)}]
    } else {
        set low [$die xMin]
        set high [$die xMax]
        set offset [expr {round($x_offset * $dbu)}]
        set pitch [expr {round($x_pitch * $dbu)}]
    }
    set positions {}
    for {set position [expr {$low + $offset}]} {$position < $high} {incr position $pitch} {
        lappend positions $position
    }
    return [list $horizontal $positions]
}
proc kit_reserved_tracks {layer_name} {
    lassign [kit_tracks $layer_name] horizontal positions
    set reserved {}
    for {set index 0} {$index < [llength $positions]} {incr index 5} {
        lappend reserved [lindex $positions $index]
    }
    return $reserved
}
