set clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# CLOCK TRUNK NETS
# Both trees are walked from their ports through buffers, inverters and clock gates, as the rule check walks them.
# A net that drives a register or macro clock pin is a leaf net, and every other net of the trees is a trunk net.
set trunks {}
set queue [list [[$block findBTerm clk] getNet] [[$block findBTerm reg_clk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] || ([regexp {^(SDF|DFF)} $master] && $pin eq "CLK")} {
            set leaf 1
        } elseif {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    if {!$leaf} {
        lappend trunks $net
    }
}
puts "clock trunk nets: [llength $trunks]"

# TRUNK WIRES ALREADY IN PLACE
# The stage runs twice. A trunk wire on M1 to M4 farther than one global-routing cell from its own pins (the rule
# check's test) is taken out again, and the second run routes those nets alone, with islands around their own pins
# only. The first run let a net pass under M5 through the island of a neighbouring pin.
set gcells [$block getGCellGrid]
set access [expr {[lindex [$gcells getGridX] 1] - [lindex [$gcells getGridX] 0]}]
proc wire_boxes {wire} {
    set boxes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                       [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            }
        }
    }
    return $boxes
}
proc low_shapes_away {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    set away 0
    foreach box [wire_boxes [$net getWire]] {
        lassign $box layer x0 y0 x1 y1
        set level [$layer getRoutingLevel]
        if {$level == 0 || $level > 4} continue
        set near 0
        foreach pin $pins {
            if {$x0 >= [$pin xMin] - $::access && $x1 <= [$pin xMax] + $::access
                && $y0 >= [$pin yMin] - $::access && $y1 <= [$pin yMax] + $::access} {
                set near 1
                break
            }
        }
        incr away [expr {!$near}]
    }
    return $away
}

# A violation of the router's report is real unless it lies only between one net and the stage's own blockages,
# which go again before the database is written. The blockages hide nothing of the trunks' spacing to the power
# grid and to other nets' pins, so those violations name a second net.
proc real_violation_nets {report} {
    set nets {}
    if {![file exists $report]} {
        error "router report $report is missing"
    }
    set channel [open $report]
    set count 0
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set names [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {string map {\\ {}} $name}]]
        if {[string match *obstruction:* $sources] && [llength $names] < 2} continue
        incr count
        lappend nets {*}$names
    }
    close $channel
    return [list $count [lsort -unique $nets]]
}
set violated {}
if {[info exists ::env(LMQ_TRUNK_REPORT)]} {
    lassign [real_violation_nets $::env(LMQ_TRUNK_REPORT)] count violated
    puts "real violations of the first run: $count, on [llength $violated] nets"
}

set unrouted {}
set cleared 0
set rerouted 0
foreach net $trunks {
    if {[$net getWire] ne "NULL"} {
        set again [expr {[string map {\\ {}} [$net getName]] in $violated}]
        if {!$again && ![low_shapes_away $net]} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
        incr rerouted $again
    }
    lappend unrouted $net
}
puts "trunk nets to route: [llength $unrouted], of them taken out again: $cleared ($rerouted for real violations)"

# OTHER NETS SET ASIDE
# The detailed router routes every net that has guides. The guides of all other nets, routed trunks among them,
# wait in the session and are put back before the database is written.
foreach net [$block getNets] {
    $net setMark 0
}
foreach net $unrouted {
    $net setMark 1
}
set stashed {}
foreach net [$block getNets] {
    if {[$net isMarked]} continue
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                            [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides]} {
        lappend stashed $net $guides
        $net clearGuides
    }
}

# PIN ISLANDS
# The detailed router keeps to no layer range of a net's own. Even alone it joined neighbouring trunk pins with short
# M2 to M4 wires beside the global router's M5 guides, 742 shapes away from their pins. M2 to M4 are therefore
# blocked for this run except on an island around the access point of each pin of the nets to be routed, which
# leaves room for the via stack up to M5, and except where routed trunks already have wires. An island reaches
# 0.2 um beyond its access point, inside the one global-routing cell that the rule check allows, and the blockage
# keeps 0.04 um clear of islands and wires (the end-of-line spacing of M4). An M4 island of 0.04 um left no room for
# the stack (13,307 violations after the first iteration).
# Islands are shared by all nets, so no two of them may touch: where they would, both stop 0.06 um short of the
# middle of the gap, before the clearance. Islands around whole pins let wires pass from pin to pin, and along the
# wide clock pin of a clock gate that belongs to another net.
# The access points come from a pin-access session of their own, because the router reads blockages only when it
# first loads the block, and pin access in this session would load it before the blockages exist.
set reach [expr {round(0.2 * $dbu)}]
set guard [expr {round(0.06 * $dbu)}]
set clearance [expr {round(0.04 * $dbu)}]
set pins {}
set whole_pins 0
foreach net $unrouted {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set inst [$iterm getInst]
        set points {}
        foreach point [$iterm getPrefAccessPoints] {
            # Access points are kept relative to the lower left corner of the placed cell.
            lassign [$point getPoint] x y
            set x [expr {[[$inst getBBox] xMin] + $x}]
            set y [expr {[[$inst getBBox] yMin] + $y}]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend points [list $x $y $x $y]
            }
        }
        if {![llength $points]} {
            set points [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            incr whole_pins
        }
        lappend pins {*}$points
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr whole_pins
    }
}

# Each side of an island reaches as far as the nearest neighbour allows: left, bottom, right, top. On M4, the last
# horizontal layer under the trunks, an island reaches 0.45 um left and right: the M5 straps stand in pairs 0.2 um
# apart, whose width (0.12 um) needs 0.072 um of M5 spacing, so no via landing fits between them, and a trunk pin
# under a pair must leave it on M4 (the first trunk stage's 32 violations against the grid lay there, record
# Detailed route from the trunk stage). 0.45 um plus the clearance stays inside the one global-routing cell
# (0.57 um) that the rule check allows.
set pins [lsort -integer -index 0 $pins]
proc island_limits {pins reach_x reach_y} {
    set limits [lrepeat [llength $pins] [list $reach_x $reach_y $reach_x $reach_y]]
    set near_x [expr {2 * ($reach_x + $::guard)}]
    set near_y [expr {2 * ($reach_y + $::guard)}]
    for {set a 0} {$a < [llength $pins]} {incr a} {
        lassign [lindex $pins $a] ax0 ay0 ax1 ay1
        for {set b [expr {$a + 1}]} {$b < [llength $pins]} {incr b} {
            lassign [lindex $pins $b] bx0 by0 bx1 by1
            if {$bx0 > $ax1 + $near_x} break
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {$gap_x >= $near_x || $gap_y >= $near_y} continue
            # The cut goes across the wider of the two gaps.
            if {$gap_x >= $gap_y} {
                set cut [expr {max(0, $gap_x / 2 - $::guard)}]
                set sides [expr {$bx0 >= $ax1 ? {2 0} : {0 2}}]
            } else {
                set cut [expr {max(0, $gap_y / 2 - $::guard)}]
                set sides [expr {$by0 >= $ay1 ? {3 1} : {1 3}}]
            }
            lassign $sides side_a side_b
            lset limits $a $side_a [expr {min([lindex $limits $a $side_a], $cut)}]
            lset limits $b $side_b [expr {min([lindex $limits $b $side_b], $cut)}]
        }
    }
    return $limits
}
set layer_limits [dict create]
dict set layer_limits M2 [island_limits $pins $reach $reach]
dict set layer_limits M3 [dict get $layer_limits M2]
dict set layer_limits M4 [island_limits $pins [expr {round(0.45 * $dbu)}] $reach]

# The blocked area outside a set of islands is cut into bands at every island edge, and a gap that continues into
# the next band grows upwards instead of starting a new rectangle.
proc blocked_area {islands die} {
    set edges [list [$die yMin] [$die yMax]]
    foreach island $islands {
        lappend edges [lindex $island 1] [lindex $island 3]
    }
    set edges [lsort -integer -unique $edges]
    set islands [lsort -integer -index 1 $islands]
    set next_island 0
    set active {}
    set blocked {}
    set open [dict create]
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set bottom [lindex $edges $index]
        set top [lindex $edges [expr {$index + 1}]]
        while {$next_island < [llength $islands] && [lindex $islands $next_island 1] <= $bottom} {
            lappend active [lindex $islands $next_island]
            incr next_island
        }
        set spans {}
        set still {}
        foreach island $active {
            lassign $island x0 y0 x1 y1
            if {$y1 >= $top} {
                lappend spans [list $x0 $x1]
                lappend still $island
            }
        }
        set active $still
        if {$bottom < [$die yMin] || $top > [$die yMax]} continue
        set gaps {}
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            if {$x0 > $x} {
                lappend gaps [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < [$die xMax]} {
            lappend gaps [list $x [$die xMax]]
        }
        set next [dict create]
        foreach gap $gaps {
            dict set next $gap [expr {[dict exists $open $gap] ? [dict get $open $gap] : $bottom}]
        }
        dict for {gap start} $open {
            if {![dict exists $next $gap]} {
                lappend blocked [list {*}$gap $start $bottom]
            }
        }
        set open $next
    }
    dict for {gap start} $open {
        lappend blocked [list {*}$gap $start [$die yMax]]
    }
    return $blocked
}

# Wires of routed trunks on M2 to M4 stay open as they are.
set wires [dict create M2 {} M3 {} M4 {}]
foreach net $trunks {
    if {[$net getWire] eq "NULL"} continue
    foreach box [wire_boxes [$net getWire]] {
        lassign $box layer x0 y0 x1 y1
        set name [$layer getName]
        if {[dict exists $wires $name]} {
            dict lappend wires $name [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                                          [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
        }
    }
}

set obstructions {}
foreach name {M2 M3 M4} {
    set islands [dict get $wires $name]
    foreach pin $pins limit [dict get $layer_limits $name] {
        lassign $pin x0 y0 x1 y1
        lassign [lmap side $limit {expr {$side + $clearance}}] left bottom right top
        lappend islands [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
    }
    set layer [[ord::get_db_tech] findLayer $name]
    foreach box [blocked_area $islands [$block getDieArea]] {
        lassign $box x0 x1 y0 y1
        lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
}
puts "pin islands: [llength $pins] ($whole_pins around whole pins), blockages: [llength $obstructions]"

# DETAILED ROUTE OF THE TRUNKS
if {[llength $unrouted]} {
    detailed_route -output_drc $reports/[file rootname [file tail $::env(LMQ_OUT)]]_drc.rpt -verbose 1 \
        -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS)
}

# BLOCKAGES REMOVED, GUIDES BACK
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
foreach {net guides} $stashed {
    foreach guide $guides {
        lassign $guide layer via_layer box congested connected jumper
        set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $restored setIsConnectedToTerm $connected
        $restored setIsJumper $jumper
    }
}
# TRUNK WIRES FIXED
# From its fourth iteration on, the detailed router rips up the nets at each violation and routes them again on any
# layer, trunks included. It leaves nets with FIXED wiring alone, so every trunk wire is encoded again with that
# type, except the wires of nets that still have a real violation: the block's route repairs those.
# The copy must match the original shape for shape. The scripting interface returns no offsets of a wire's patches
# (the decoder's rectangles), and an earlier copy that took them from the wire's shapes wrote every patch as an empty
# box (record Detailed route from the trunk stage), so the offsets come from the DEF of the routed wires, and the
# DEF of each trunk net after the copy must equal the one before it with FIXED for ROUTED.
proc def_name {name} {
    return [string map {\\ {}} $name]
}
proc def_nets {file names} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }
    set nets [dict create]
    set channel [open $file]
    set section 0
    set current ""
    while {[gets $channel line] >= 0} {
        if {!$section} {
            set section [regexp {^NETS } $line]
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set current [expr {[dict exists $wanted [def_name $name]] ? [def_name $name] : ""}]
        }
        if {$current ne ""} {
            dict append nets $current "$line\n"
        }
    }
    close $channel
    return $nets
}
proc def_patches {text} {
    return [lmap {- x0 y0 x1 y1} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $text] {
        list $x0 $y0 $x1 $y1
    }]
}
proc fix_wiring {net patches} {
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_PATH {lappend steps [list path [$decoder getLayer]]} \
            $odb::dbWireDecoder_JUNCTION {lappend steps [list junction [$decoder getJunctionValue]]} \
            $odb::dbWireDecoder_SHORT {lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer]]} \
            $odb::dbWireDecoder_VWIRE {lappend steps [list virtual [$decoder getJunctionValue] [$decoder getLayer]]} \
            $odb::dbWireDecoder_POINT {lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]} \
            $odb::dbWireDecoder_POINT_EXT {
                lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            } \
            $odb::dbWireDecoder_VIA {lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]} \
            $odb::dbWireDecoder_TECH_VIA {lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]} \
            $odb::dbWireDecoder_RECT {
                if {![llength $patches]} {
                    error "wire of [$net getName]: more patches than its DEF has"
                }
                lappend steps [list rect {*}[lindex $patches 0]]
                set patches [lrange $patches 1 end]
            } \
            $odb::dbWireDecoder_ITERM {lappend steps [list iterm [$decoder getITerm]]} \
            $odb::dbWireDecoder_BTERM {lappend steps [list bterm [$decoder getBTerm]]} \
            default {error "wire of [$net getName]: opcode $opcode has no copy"}
    }
    if {[llength $patches]} {
        error "wire of [$net getName]: [llength $patches] patches of its DEF are not in the wire"
    }
    odb::dbWire_destroy $wire
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    foreach step $steps {
        lassign $step kind first second
        switch $kind {
            path {$encoder newPath $first FIXED}
            junction {$encoder newPath [dict get $junctions $first] FIXED}
            short {$encoder newPathShort [dict get $junctions $first] $second FIXED}
            virtual {$encoder newPathVirtualWire [dict get $junctions $first] $second FIXED}
            point {
                lassign [lrange $step 2 end] x y extension
                if {$extension eq ""} {
                    dict set junctions $first [$encoder addPoint $x $y]
                } else {
                    dict set junctions $first [$encoder addPoint $x $y $extension]
                }
            }
            via {dict set junctions $first [$encoder addVia $second]}
            tech_via {dict set junctions $first [$encoder addTechVia $second]}
            rect {$encoder addRect {*}[lrange $step 1 end]}
            iterm {$encoder addITerm $first}
            bterm {$encoder addBTerm $first}
        }
    }
    $encoder end
}

set remaining {}
if {[llength $unrouted]} {
    lassign [real_violation_nets $reports/[file rootname [file tail $::env(LMQ_OUT)]]_drc.rpt] count remaining
    puts "real violations after this run: $count, on [llength $remaining] nets"
}
set to_fix {}
foreach net $trunks {
    if {[$net getWire] ne "NULL" && [def_name [$net getName]] ni $remaining} {
        lappend to_fix $net
    }
}
set names [lmap net $to_fix {def_name [$net getName]}]
set def_file [file rootname $::env(LMQ_OUT)]_trunks.def
write_def $def_file
set before [def_nets $def_file $names]
foreach net $to_fix name $names {
    fix_wiring $net [def_patches [dict get $before $name]]
}
write_def $def_file
set after [def_nets $def_file $names]
file delete $def_file
foreach name $names {
    if {[string map {"+ ROUTED " "+ FIXED "} [dict get $before $name]] ne [dict get $after $name]} {
        error "the FIXED copy of the wire of $name differs from the original in the DEF"
    }
}
set routed [llength [lmap net $trunks {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]]
puts "trunk nets with FIXED wiring: [llength $to_fix], left to the block's route with real violations: [expr {$routed - [llength $to_fix]}]"

global_connect
write_db $::env(LMQ_OUT)
