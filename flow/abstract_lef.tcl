set tech [ord::get_db_tech]
set digits [string length [expr {$dbu - 1}]]
proc um {value} {
    return [format %.*f $::digits [expr {double($value) / $::dbu}]]
}

# SHAPE ARITHMETIC
# Rectangles are {x0 y0 x1 y1} in database units. A region is cut into slabs between the x edges of its
# rectangles, and slabs that keep the same spans of y are joined again into one rectangle.
proc span_union {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}
proc span_minus {spans holes} {
    foreach hole $holes {
        lassign $hole cut_low cut_high
        set kept {}
        foreach span $spans {
            lassign $span low high
            if {$cut_high <= $low || $cut_low >= $high} {
                lappend kept $span
                continue
            }
            if {$cut_low > $low} {
                lappend kept [list $low $cut_low]
            }
            if {$cut_high < $high} {
                lappend kept [list $cut_high $high]
            }
        }
        set spans $kept
    }
    return $spans
}
proc join_slabs {slabs} {
    set rects {}
    set open {}
    set previous_end ""
    foreach slab $slabs {
        lassign $slab left right spans
        dict for {span start} $open {
            if {$left != $previous_end || $span ni $spans} {
                lappend rects [list $start [lindex $span 0] $previous_end [lindex $span 1]]
                dict unset open $span
            }
        }
        foreach span $spans {
            if {![dict exists $open $span]} {
                dict set open $span $left
            }
        }
        set previous_end $right
    }
    dict for {span start} $open {
        lappend rects [list $start [lindex $span 0] $previous_end [lindex $span 1]]
    }
    return $rects
}
proc rects_minus {solids holes} {
    set edges {}
    foreach rect [concat $solids $holes] {
        lappend edges [lindex $rect 0] [lindex $rect 2]
    }
    set edges [lsort -integer -unique $edges]
    set slabs {}
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set left [lindex $edges $index]
        set right [lindex $edges $index+1]
        set covered {}
        foreach rect $solids {
            if {[lindex $rect 0] <= $left && [lindex $rect 2] >= $right} {
                lappend covered [list [lindex $rect 1] [lindex $rect 3]]
            }
        }
        set cut {}
        foreach rect $holes {
            if {[lindex $rect 0] <= $left && [lindex $rect 2] >= $right} {
                lappend cut [list [lindex $rect 1] [lindex $rect 3]]
            }
        }
        set spans [span_minus [span_union $covered] [span_union $cut]]
        if {[llength $spans]} {
            lappend slabs [list $left $right $spans]
        }
    }
    return [join_slabs $slabs]
}

# OUTLINE
# The die is the L-shaped polygon. The kit's technology LEF has no OVERLAP layer, so the L is given by the
# obstructions alone, which leave the notch empty on every layer.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point getX] [$point getY]]
}
if {[lindex $corners 0] eq [lindex $corners end]} {
    set corners [lrange $corners 0 end-1]
}
set x_edges [lsort -integer -unique [lmap corner $corners {lindex $corner 0}]]
set slabs {}
for {set index 0} {$index < [llength $x_edges] - 1} {incr index} {
    set left [lindex $x_edges $index]
    set right [lindex $x_edges $index+1]
    set middle [expr {($left + $right) / 2.0}]
    set crossings {}
    foreach corner $corners next [concat [lrange $corners 1 end] [list [lindex $corners 0]]] {
        lassign $corner x0 y0
        lassign $next x1 y1
        if {$y0 == $y1 && $middle > min($x0, $x1) && $middle < max($x0, $x1)} {
            lappend crossings $y0
        }
    }
    set spans {}
    foreach {low high} [lsort -integer $crossings] {
        lappend spans [list $low $high]
    }
    lappend slabs [list $left $right $spans]
}
set outline [join_slabs $slabs]
set outline_area 0
foreach rect $outline {
    lassign $rect x0 y0 x1 y1
    incr outline_area [expr {($x1 - $x0) * ($y1 - $y0)}]
}
puts "abstract outline: [llength $outline] rectangles, [format %.3f [expr {double($outline_area) / $dbu / $dbu}]] um2"

# PINS
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set pins {}
set pin_windows {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    set kind [$bterm getSigType]
    set use [expr {$kind in {POWER GROUND} ? $kind : ($name in $clock_ports ? "CLOCK" : "SIGNAL")}]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            # A window of one spacing around each signal pin, so that the pin is not buried in its layer's
            # obstruction.
            if {$use in {SIGNAL CLOCK}} {
                set space [$layer getSpacing]
                dict lappend pin_windows [$layer getName] [list [expr {[$box xMin] - $space}] \
                    [expr {[$box yMin] - $space}] [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
            }
        }
    }
    if {![llength $shapes]} {
        error "port $name has no pin shape"
    }
    if {$use in {POWER GROUND} && [lsort -unique [lmap shape $shapes {lindex $shape 0}]] ne "M9"} {
        error "supply pin $name has shapes off M9"
    }
    lappend pins [list $name [$bterm getIoType] $use $shapes]
}

# OBSTRUCTIONS
# M1 to M7 are covered over the L, except a window at each pin and a slot along every reserved M6 and M7 track,
# which is as wide as the rule check keeps the block's own shapes from the track (half a wire and one spacing each
# side), so that a core wire fits on it.
source $root/scripts/reserved_tracks.tcl
set obstructions {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set holes [expr {[dict exists $pin_windows $layer_name] ? [dict get $pin_windows $layer_name] : {}}]
    if {$layer_name in $::env(RESERVED_LAYERS)} {
        set layer [$tech findLayer $layer_name]
        set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
        foreach position [kit_reserved_tracks $layer_name] {
            if {[$layer getDirection] eq "HORIZONTAL"} {
                lappend holes [list [$die xMin] [expr {$position - $keep}] [$die xMax] [expr {$position + $keep}]]
            } else {
                lappend holes [list [expr {$position - $keep}] [$die yMin] [expr {$position + $keep}] [$die yMax]]
            }
        }
        puts "abstract $layer_name: [llength [kit_reserved_tracks $layer_name]] reserved tracks open, slots [um [expr {2 * $keep}]] um wide"
    }
    dict set obstructions $layer_name [rects_minus $outline $holes]
}

# M8 carries the block's own straps and nothing else, because signal routing stops at M7 and no cell or macro
# draws above M4. The straps are given as obstructions of their own shape, so that the core can still route M8
# between them. M9 holds only the supply pins.
set straps {}
set landings {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq "M8"} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M8"} {
                    lappend landings [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
                                          [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
                }
            }
        }
    }
}
set m8 $straps
foreach landing [lsort -unique $landings] {
    lassign $landing x0 y0 x1 y1
    set inside 0
    foreach strap $straps {
        if {$x0 >= [lindex $strap 0] && $y0 >= [lindex $strap 1] && $x1 <= [lindex $strap 2] && $y1 <= [lindex $strap 3]} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        lappend m8 $landing
    }
}
dict set obstructions M8 $m8
puts "abstract M8: [llength $straps] straps, [expr {[llength $m8] - [llength $straps]}] via landings outside them"

# LEF
set lef [open $views/lmq.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO lmq"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN lmq 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
foreach pin $pins {
    lassign $pin name direction use shapes
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    foreach shape [lsort -index 0 $shapes] {
        lassign $shape layer x0 y0 x1 y1
        puts $lef "      LAYER $layer ;"
        puts $lef "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
    }
    puts $lef "    END"
    puts $lef "  END $name"
}
# The cover takes its layer's minimum width for spacing. At its drawn width it would ask wide-metal spacing
# (0.072 um on M4 to M7) of a core wire in a slot or at a pin, where the block's nearest shapes are minimum-width
# wires or grid landings that keep that spacing already (0.093 um from a reserved M6 track).
puts $lef "  OBS"
dict for {layer rects} $obstructions {
    if {$layer eq "M8"} {
        puts $lef "    LAYER $layer ;"
    } else {
        puts $lef "    LAYER $layer DESIGNRULEWIDTH [um [[$tech findLayer $layer] getWidth]] ;"
    }
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        puts $lef "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
    }
    puts "abstract $layer: [llength $rects] obstruction rectangles"
}
puts $lef "  END"
puts $lef "END lmq\n"
puts $lef "END LIBRARY"
close $lef
