source flow/kit.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_db $::env(LMQ_IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc points_of {polygon} {
    set points [$polygon getPoints]
    set corners {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend corners [list [$point x] [$point y]]
    }
    return $corners
}
proc area_of {polygon} {
    set corners [points_of $polygon]
    set twice 0.0
    foreach corner $corners next [concat [lrange $corners 1 end] [list [lindex $corners 0]]] {
        set twice [expr {$twice + double([lindex $corner 0]) * [lindex $next 1] - double([lindex $next 0]) * [lindex $corner 1]}]
    }
    return [expr {abs($twice) / 2}]
}
# Layer name and corners of each shape of a wire or via.
proc shapes_of {box} {
    if {![$box isVia]} {
        return [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    lassign [$box getViaXY] x y
    set shapes {}
    foreach part [$via getBoxes] {
        if {[$part getTechLayer] ne "NULL"} {
            lappend shapes [list [[$part getTechLayer] getName] [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
                                 [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
        }
    }
    return $shapes
}
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} {
    puts "pass $message"
}
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# OUTLINE
set corners [points_of [$block getDieAreaPolygon]]
if {[llength $corners] < 6} {
    fail "die is not an L: [llength $corners] corners"
}
set die_box [$block getDieArea]
set width [$die_box xMax]
set height [$die_box yMax]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set ratio [expr {double($width) / $height}]
if {abs($ratio - $::env(ASPECT_RATIO)) > 0.02} {
    fail "outline ratio [format %.3f $ratio], not $::env(ASPECT_RATIO)"
}
if {[lsearch -exact $corners [list $notch_x $notch_y]] < 0 || [lsearch -exact $corners [list $width $height]] >= 0} {
    fail "the upper-right quarter is not cut out of the outline"
}
pass "outline [um $width] x [um $height] um, notch corner at ([um $notch_x], [um $notch_y])"
proc in_notch {box} {
    expr {[$box xMax] > $::notch_x && [$box yMax] > $::notch_y}
}

# UTILIZATION
set core_area [expr {[area_of [$block getCoreAreaPolygon]] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100 * $used / $core_area}]
if {$utilization < $::env(CORE_UTILIZATION) - 5 || $utilization > 75} {
    fail "utilization [format %.1f $utilization]% outside [expr {$::env(CORE_UTILIZATION) - 5}] to 75%"
} else {
    pass "utilization [format %.1f $utilization]% of [format %.0f $core_area] um2"
}

# KEEP-OUTS
set notch_cells 0
set macros {}
foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} {
        incr notch_cells
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {$notch_cells} {
    fail "$notch_cells instances reach into the notch"
}
set notch_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            foreach shape [shapes_of $box] {
                lassign $shape name x0 y0 x1 y1
                if {$x1 > $notch_x && $y1 > $notch_y} {
                    incr notch_wires
                }
            }
        }
    }
}
if {$notch_wires} {
    fail "$notch_wires power shapes reach into the notch"
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set routing_layers 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    incr routing_layers
    if {[lsearch -exact $blocked [$layer getName]] < 0} {
        fail "no obstruction covers the notch on [$layer getName]"
    }
}
if {!$notch_cells && !$notch_wires} {
    pass "notch holds no instance or power shape, obstructed on all $routing_layers routing layers"
}

# Rows are cut a halo away from every macro, so no cell may come closer.
set halo [expr {round(1.08 * $dbu)}]
set crowded 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach inst [$block getInsts] {
        if {$inst eq $macro} continue
        set other [$inst getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
            incr crowded
        }
    }
}
if {$crowded} {
    fail "$crowded instances inside a macro halo"
} else {
    pass "macro halos clear"
}

# RESERVED TRACKS
# Every fifth track of the kit's grid is out of the routing grid, every other track is in it, and no power shape
# comes within a spacing of a reserved track.
source [file dirname [info script]]/reserved_tracks.tcl
foreach layer_name $::env(RESERVED_LAYERS) {
    set layer [$tech findLayer $layer_name]
    lassign [kit_tracks $layer_name] horizontal positions
    set reserved [kit_reserved_tracks $layer_name]
    set grid [$block findTrackGrid $layer]
    set offered [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    set wrong 0
    foreach position $positions {
        set is_reserved [expr {[lsearch -integer -sorted $reserved $position] >= 0}]
        set is_offered [expr {[lsearch -integer -sorted $offered $position] >= 0}]
        if {$is_reserved == $is_offered} {
            incr wrong
        }
    }
    set keep_out [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set landed 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                foreach shape [shapes_of $box] {
                    lassign $shape name x0 y0 x1 y1
                    if {$name ne $layer_name} continue
                    set low [expr {$horizontal ? $y0 : $x0}]
                    set high [expr {$horizontal ? $y1 : $x1}]
                    foreach position $reserved {
                        if {$low < $position + $keep_out && $high > $position - $keep_out} {
                            incr landed
                        }
                    }
                }
            }
        }
    }
    if {$wrong || [llength $offered] != [llength $positions] - [llength $reserved]} {
        fail "$layer_name routing grid: $wrong of [llength $positions] kit tracks wrongly offered or withheld, [llength $offered] offered"
    }
    if {$landed} {
        fail "$landed power shapes on $layer_name come within a spacing of a reserved track"
    }
    if {!$wrong && !$landed && [llength $offered] == [llength $positions] - [llength $reserved]} {
        pass "[llength $reserved] reserved $layer_name tracks out of the routing grid and free of power shapes"
    }
}

# PIN SIDES
proc edge_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == 0} {
        return left
    } elseif {[$box yMin] == 0} {
        return bottom
    } elseif {[$box xMax] == $::width && $y < $::notch_y} {
        return right
    } elseif {[$box yMax] == $::height && $x < $::notch_x} {
        return top
    } elseif {([$box xMax] == $::notch_x && $y > $::notch_y) || ([$box yMax] == $::notch_y && $x > $::notch_x)} {
        return notch
    }
    return none
}
set sides {
    ld_* left st_* left fwd_* left l1_* notch miss_* bottom fill_* bottom drain_* bottom
    wake_* top wb_* top reg_* top clk top rst_n top scan_* right
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        lappend misplaced "$name (no side)"
    } elseif {![llength [$bterm getBPins]]} {
        lappend misplaced "$name (no pin)"
    } elseif {[edge_of $bterm] ne $wanted} {
        lappend misplaced "$name on [edge_of $bterm], not $wanted"
    }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] pins off their edge: [lrange $misplaced 0 9]"
} else {
    pass "$signal_pins signal pins on their edges"
}

# MACROS
set store_data 0
set merge_list {}
set wrong {}
foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "$name not fixed"
    }
    if {[regexp {^u_store_data\.\S*u_bank_(low|high)\.} $name -> half]} {
        incr store_data
        if {$orient ne [dict get {low MY high R0} $half]} {
            lappend wrong "$name at $orient"
        }
        if {[$box xMin] < $notch_x - round(8 * $dbu) || [$box yMax] > $notch_y} {
            lappend wrong "$name outside the bank under the notch"
        }
    } elseif {[string match u_merge_list.* $name]} {
        lappend merge_list $macro
        if {[$box yMin] != [[$block getCoreArea] yMin]} {
            lappend wrong "$name not on the bottom edge"
        }
    } else {
        lappend wrong "$name belongs to no macro group"
    }
}
if {$store_data != 16 || [llength $merge_list] != 2} {
    lappend wrong "$store_data store-data and [llength $merge_list] merged-list macros"
} else {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $merge_list] left right
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
        lappend wrong "merged-list macros do not face each other"
    }
}
if {[llength $wrong]} {
    fail "macros: [lrange $wrong 0 9]"
} else {
    pass "16 store-data and 2 merged-list macros placed and oriented"
}

# SCAN CHAINS
# A chain is followed from scan_in through each flop's QN to the next SI, across the buffers and inverters that
# repair may have put between them, until it reaches a port.
proc chain_step {net} {
    set flops {}
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [chain_step [$output getNet]] more_flops more_ports
                    lappend flops {*}$more_flops
                    lappend ports {*}$more_ports
                }
            }
        }
    }
    return [list $flops $ports]
}
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set length 0
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        lassign [chain_step $net] flops ports
        if {[llength $flops] != 1} break
        incr length
        set net [[[lindex $flops 0] findITerm QN] getNet]
    }
    if {[llength $flops] > 1} {
        fail "chain $chain forks after $length flops"
    } elseif {[lsearch -exact $ports "scan_out\[$chain\]"] < 0} {
        fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
    }
    lappend chains $length
}
set core_chains [lrange $chains 0 end-1]
set longest [tcl::mathfunc::max {*}$core_chains]
set shortest [tcl::mathfunc::min {*}$core_chains]
set flops 0
set unstitched 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
        incr flops
        if {[$si getNet] eq "NULL"} {
            incr unstitched
        }
    }
}
if {$unstitched} {
    fail "$unstitched scan flops have no scan input"
}
if {[tcl::mathop::+ {*}$chains] != $flops} {
    fail "chains hold [tcl::mathop::+ {*}$chains] of $flops scan flops"
}
if {$longest - $shortest > 2} {
    fail "core chains range from $shortest to $longest flops"
}
if {!$unstitched && [tcl::mathop::+ {*}$chains] == $flops && $longest - $shortest <= 2} {
    pass "$::env(SCAN_CHAINS) chains: $shortest to $longest flops on clk, [lindex $chains end] on reg_clk"
}

# PADDING
# Every flop, clock gate and cell with four or more inputs keeps one empty site on each side.
set site_width [[lindex [$block getRows] 0] getSpacing]
set padded_masters {}
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {![dict exists $padded_masters $name]} {
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
        dict set padded_masters $name [expr {$inputs >= 4 || [regexp {^(DFF|SDF|ICG)} $name]}]
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [$master getWidth]}] [dict get $padded_masters $name]]
}
set crowded_cells 0
dict for {y cells} $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
        if {[llength $previous] && ([lindex $previous 2] || [lindex $cell 2])
            && [lindex $cell 0] - [lindex $previous 1] < $site_width} {
            incr crowded_cells
        }
        set previous $cell
    }
}
if {$crowded_cells} {
    fail "$crowded_cells padded cells have a neighbour closer than one site"
} else {
    pass "padded cells keep one free site on each side"
}

# ROUTING LAYERS
set settings [list $::env(MIN_ROUTING_LAYER) M2 $::env(MAX_ROUTING_LAYER) M7 \
                   $::env(MIN_CLK_ROUTING_LAYER) M5 $::env(MAX_CLK_ROUTING_LAYER) M7]
foreach {value wanted} $settings {
    if {$value ne $wanted} {
        fail "routing layer setting $value, not $wanted"
    }
}
set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} {
                incr high_signal
            }
        }
    }
}
if {$high_signal} {
    fail "$high_signal signal shapes above M7"
} else {
    pass "signals on M2 to M7, clocks on M5 to M7, M8 and M9 for power"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all targets held"
