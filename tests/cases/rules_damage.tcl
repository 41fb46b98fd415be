read_db $::env(LMQ_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc add_segment {net layer_name x0 y0 x1 y1} {
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    $encoder end
}

# WIRE ON A RESERVED TRACK
# Five microns of M6 on the reserved track nearest y = 20 um, on the first signal net with a wire.
source scripts/reserved_tracks.tcl
set track [lindex [kit_reserved_tracks M6] [expr {round(20.0 / 0.32)}]]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} break
}
add_segment $net M6 [expr {30 * $dbu}] $track [expr {35 * $dbu}] $track
puts "M6 wire of [$net getName] on the track at y [expr {double($track) / $dbu}] um"

# RESERVED TRACK IN THE ROUTING GRID
# The first reserved M7 track is offered to the router again.
set track [lindex [kit_reserved_tracks M7] 0]
[$block findTrackGrid [$tech findLayer M7]] addGridPatternX $track 1 [expr {round(0.064 * $dbu)}]
puts "M7 track at x [expr {double($track) / $dbu}] um back in the routing grid"

# TRUNK ON A LOW LAYER
# The clock port's own net runs from the top edge to the root buffer. It gets M3 near the bottom edge.
set net [[$block findBTerm clk] getNet]
add_segment $net M3 [expr {60 * $dbu + 18}] [expr {10 * $dbu}] [expr {60 * $dbu + 18}] [expr {14 * $dbu}]
puts "M3 wire of [$net getName] at x 60 um"

# CELL IN A FLOP'S PADDING
# An inverter is moved against the right edge of the first scan flop.
foreach flop [$block getInsts] {
    if {[string match SDF* [[$flop getMaster] getName]]} break
}
foreach cell [$block getInsts] {
    if {[string match INV* [[$cell getMaster] getName]]} break
}
$cell setOrient [$flop getOrient]
$cell setLocation [[$flop getBBox] xMax] [[$flop getBBox] yMin]
puts "[$cell getName] moved against [$flop getName]"

write_db $::env(LMQ_OUT)
