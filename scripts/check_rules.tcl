read_db $::env(LMQ_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set problems {}
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}
proc show {label items} {
    foreach item [lrange $items 0 4] {
        puts "  $label $item"
    }
}

# Every shape of a routed wire as {layer x0 y0 x1 y1}, vias split into their layers
proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL"} {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $shapes
}
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                lappend shapes {*}[via_shapes $via $x $y]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# ROUTING
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "routed_nets $routed"
if {!$routed} {
    puts "FAIL check_rules: the database has no routing"
    exit 1
}

# CLOCK TRUNKS
# The trees are walked from the clock ports through buffers, inverters and clock gates. A net that drives a
# register or macro clock pin is a leaf net, and every other net of the trees is trunk. Trunk wire on M1 to M4
# counts as pin access when it lies within one global-routing cell of one of the net's own pins, because the
# global router gives a net held to M5 to M7 guides on the lower layers only in the cells that hold its pins.
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} {
    puts "FAIL check_rules: the database keeps no global-routing grid to measure pin access by"
    exit 1
}
set steps {}
foreach positions [list [$gcells getGridX] [$gcells getGridY]] {
    lappend steps [expr {[lindex $positions 1] - [lindex $positions 0]}]
}
set access [tcl::mathfunc::max {*}$steps]
set trunk_nets {}
set leaf_nets 0
set unrouted_trunks {}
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
    if {$leaf} {
        incr leaf_nets
    } else {
        lappend trunk_nets $net
    }
}
set low_shapes {}
set trunk_wire 0
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted_trunks [$net getName]
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape layer x0 y0 x1 y1
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level == 0 || $level > 4} continue
        incr trunk_wire
        set near 0
        foreach box $pins {
            if {$x0 >= [$box xMin] - $access && $x1 <= [$box xMax] + $access &&
                $y0 >= [$box yMin] - $access && $y1 <= [$box yMax] + $access} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend low_shapes "[$net getName] $layer ([um $x0] [um $y0]) ([um $x1] [um $y1])"
        }
    }
}
puts "clock_trunk_nets [llength $trunk_nets]"
puts "clock_leaf_nets $leaf_nets"
puts "pin_access_um [um $access]"
puts "clock_trunk_low_layer_shapes $trunk_wire"
puts "clock_trunk_violations [llength $low_shapes]"
show "trunk on a low layer:" $low_shapes
if {![llength $trunk_nets]} {
    lappend problems "no clock trunk net, so no clock tree to judge"
}
if {[llength $unrouted_trunks]} {
    lappend problems "[llength $unrouted_trunks] clock trunk nets have no routing ([lrange $unrouted_trunks 0 2])"
}
if {[llength $low_shapes]} {
    lappend problems "[llength $low_shapes] clock trunk shapes on M1 to M4 away from their pins"
}

# PADDING
# Every flop, clock gate and cell with four or more inputs keeps one free site on each side, where only filler
# may stand. Neighbours are taken in each row by their left edge, macros in every row that they cross.
set site [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set padded_masters {}
set rows {}
set padded_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set name [$master getName]
    if {![dict exists $padded_masters $name]} {
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
        dict set padded_masters $name [expr {![$master isBlock] && ($inputs >= 4 || [regexp {^(DFF|SDF|ICG)} $name])}]
    }
    set padded [dict get $padded_masters $name]
    incr padded_cells $padded
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend rows [expr {$y / $row_height}] [list [$box xMin] [$box xMax] $padded [$inst getName]]
    }
}
set crowded {}
dict for {row cells} $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
        if {[llength $previous] && ([lindex $previous 2] || [lindex $cell 2])
            && [lindex $cell 0] < [lindex $previous 1] + $site} {
            lappend crowded "[lindex $cell 3] beside [lindex $previous 3] at ([um [lindex $cell 0]] [um [expr {$row * $row_height}]])"
        }
        set previous $cell
    }
}
puts "site_um [um $site]"
puts "padded_cells $padded_cells"
puts "padding_violations [llength $crowded]"
show "padding:" $crowded
if {[llength $crowded]} {
    lappend problems "[llength $crowded] padding violations, cells closer than one site to a padded cell"
}

# RESERVED TRACKS
# Every fifth track of M6 and M7 from the first of the kit's grid. A shape blocks the track when it comes nearer to
# the track's centre line than half a wire width plus the layer spacing, so that a wire of the core fits there. The
# block's routing grid must not offer the track either.
source [file dirname [info script]]/reserved_tracks.tcl
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set reserved [kit_reserved_tracks $layer_name]
    dict set reserved_by_layer $layer_name [list $horizontal $reserved [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]]
    puts "reserved_tracks_$layer_name [llength $reserved]"
    set grid [$block findTrackGrid $layer]
    set offered 0
    foreach position [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
        if {[lsearch -integer -sorted $reserved $position] >= 0} {
            incr offered
        }
    }
    puts "reserved_tracks_in_routing_grid_$layer_name $offered"
    if {$offered} {
        lappend problems "$offered reserved $layer_name tracks left in the routing grid"
    }
}
set on_reserved {}
proc check_reserved {what shape} {
    lassign $shape layer x0 y0 x1 y1
    if {![dict exists $::reserved_by_layer $layer]} return
    lassign [dict get $::reserved_by_layer $layer] horizontal reserved keep_out
    set low [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? $y1 : $x1}]
    set index [lsearch -integer -sorted -bisect $reserved [expr {$high + $keep_out - 1}]]
    if {$index >= 0 && [lindex $reserved $index] > $low - $keep_out} {
        lappend ::on_reserved "$what $layer ([um $x0] [um $y0]) ([um $x1] [um $y1]), track at [um [lindex $reserved $index]]"
    }
}
set checked_shapes 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        foreach shape [wire_shapes [$net getWire]] {
            incr checked_shapes
            check_reserved "wire of [$net getName]" $shape
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                set shapes [via_shapes $via $x $y]
            } else {
                set shapes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
            foreach shape $shapes {
                incr checked_shapes
                check_reserved "special wire of [$net getName]" $shape
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr checked_shapes
            check_reserved "pin [$bterm getName]" [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
# No cell of the kit draws on M6 or M7. Should a master do so, its whole outline counts as the shape.
set master_layers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_layers [$master getName]]} {
        set layers {}
        foreach obstruction [$master getObstructions] {
            lappend layers [[$obstruction getTechLayer] getName]
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL"} {
                        lappend layers [[$box getTechLayer] getName]
                    }
                }
            }
        }
        dict set master_layers [$master getName] [lsort -unique $layers]
    }
    set box [$inst getBBox]
    foreach layer_name [dict get $master_layers [$master getName]] {
        check_reserved "instance [$inst getName]" [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "reserved_track_shapes_checked $checked_shapes"
puts "reserved_track_violations [llength $on_reserved]"
show "reserved track:" $on_reserved
if {[llength $on_reserved]} {
    lappend problems "[llength $on_reserved] shapes on reserved M6 or M7 tracks"
}

if {[llength $problems]} {
    puts "FAIL check_rules: [join $problems {; }]"
    exit 1
}
puts "PASS check_rules"
