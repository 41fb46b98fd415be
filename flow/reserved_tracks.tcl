# RESERVED TRACKS
# Every fifth track of M6 and M7, counted from the first track of the kit's grid, belongs to the core's own routes.
# The tracks are taken out of the block's routing grid rather than covered by obstructions. An obstruction one wire
# wide forbids a line end on both neighbouring tracks (the layers' end-of-line rule reaches 0.04 um, the gap to the
# next track is 0.032 um), which cost the detailed router three tracks in five. Without the track, the routers plan
# and route on the four that remain, and the rule check proves that no shape of the block comes near a reserved one.
foreach layer_name $::env(RESERVED_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set across [lsort -integer -unique [$grid getGridX]]
    set along [lsort -integer -unique [$grid getGridY]]
    if {!$horizontal} {
        set across [lsort -integer -unique [$grid getGridY]]
        set along [lsort -integer -unique [$grid getGridX]]
    }
    set pitch [expr {[lindex $along 1] - [lindex $along 0]}]
    set across_pitch [expr {[lindex $across 1] - [lindex $across 0]}]
    set period $::env(RESERVED_TRACK_PERIOD)

    # Rebuilt from the positions: the tracks across the preferred direction stay as they were.
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    for {set phase 1} {$phase < $period} {incr phase} {
        set count [expr {([llength $along] - $phase + $period - 1) / $period}]
        if {$horizontal} {
            $grid addGridPatternY [lindex $along $phase] $count [expr {$period * $pitch}]
        } else {
            $grid addGridPatternX [lindex $along $phase] $count [expr {$period * $pitch}]
        }
    }
    if {$horizontal} {
        $grid addGridPatternX [lindex $across 0] [llength $across] $across_pitch
    } else {
        $grid addGridPatternY [lindex $across 0] [llength $across] $across_pitch
    }
    set kept [expr {$horizontal ? [llength [$grid getGridY]] : [llength [$grid getGridX]]}]
    puts "reserved tracks on $layer_name: [expr {[llength $along] - $kept}] of [llength $along], first at [expr {double([lindex $along 0]) / $dbu}] um"
}
