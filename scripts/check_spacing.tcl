if {![info exists ::env(LMQ_IN)] || ![file isfile $::env(LMQ_IN)]} {
    puts "FAIL check_spacing: no database to read, LMQ_IN is '[expr {[info exists ::env(LMQ_IN)] ? $::env(LMQ_IN) : {}}]'"
    exit 1
}
read_db $::env(LMQ_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# SUPPLY SHAPES
# Every box of the supply nets' special wires, and the metal of each of their vias on its routing layers. Via cuts
# are not judged. The macros' own pins and obstructions are no supply wiring of the block and stay out.
set supply_nets {}
set via_metal [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    lappend supply_nets $name
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend shapes([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {![dict exists $via_metal $via]} {
                set metal {}
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                        lappend metal [list [$layer getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                    }
                }
                dict set via_metal $via $metal
            }
            lassign [$box getViaXY] x y
            foreach item [dict get $via_metal $via] {
                lassign $item layer_name x0 y0 x1 y1
                lappend shapes($layer_name) [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}] $name]
            }
        }
    }
}
puts "supply_nets [join $supply_nets { }]"
puts "supply_layers [join [lsort [array names shapes]] { }]"
if {![array size shapes]} {
    puts "FAIL check_spacing: no special wiring on a POWER or GROUND net in $::env(LMQ_IN)"
    exit 1
}

# RULES
# A layer's spacing is its V5.5 spacing table where it has one, with its plain SPACING and RANGE rules as a floor.
# odb does not hand out the bounds of a RANGE rule, so its spacing holds at every width: exact for this kit, whose
# only RANGE rule (M1) repeats the plain spacing, and on the strict side for any other.
set rules [dict create]
set problems {}
foreach layer_name [lsort [array names shapes]] {
    set layer [$tech findLayer $layer_name]
    set table [$layer hasV55SpacingRules]
    set floor 0
    set readable $table
    foreach rule [$layer getV54SpacingRules] {
        if {[$rule isUnconditional] || [$rule hasRange]} {
            set floor [expr {max($floor, [$rule getSpacing])}]
            set readable 1
        }
    }
    if {[$layer hasTwoWidthsSpacingRules] || [llength [$layer getTechLayerSpacingTablePrlRules]]} {
        lappend problems "$layer_name has a TWOWIDTHS or LEF58 spacing table, which this check does not read"
        continue
    }
    if {!$readable} {
        lappend problems "$layer_name carries supply shapes but has no spacing rule to read"
        continue
    }
    set reach $floor
    if {$table} {
        set reach [expr {max($reach, [$layer findV55Spacing 1000000000 1000000000])}]
    }
    set max_width [expr {[$layer hasMaxWidth] ? [$layer getMaxWidth] : 0}]
    dict set rules $layer_name [list $layer $table $floor $reach [$layer getMinWidth] $max_width]
    set shown {}
    foreach value [list $floor $max_width] {
        if {$value > 0} {
            lappend shown [um $value]
        } else {
            lappend shown none
        }
    }
    puts "rule $layer_name spacing_table [lindex {no yes} $table] plain_spacing [lindex $shown 0] largest_spacing\
        [um $reach] min_width [um [$layer getMinWidth]] max_width [lindex $shown 1]"
}

# SAME-NET POLYGONS
# Same-net shapes that overlap or touch are joined, and a same-net pair counts only when its two shapes belong to
# different joined polygons: notches inside one merged same-net polygon are not judged.
proc find_root {index} {
    upvar #0 parent parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

# LONG EDGES ON M8 AND M9
# The kit's DRC deck adds M8.S.8 and M9.S.8: 1.0 um between facing edges of two shapes when one of them has an edge
# of 1.0 um or more, whatever their width. The LEF table asks 1.0 um only beside wide metal, so the deck's rule is
# held here too. The sign-off DRC leaves both rules out.
set long_edge_spacing [dict create M8 1.0 M9 1.0]

# PAIRS
# Shapes go into square bins, each grown by half the layer's largest spacing, and a pair is judged only in the bin
# that holds the lower-left corner of where their grown boxes meet, so that it is judged once. A shape wholly inside
# another of its net is dropped: the shape around it is as wide and at least as near to every neighbour.
set bin_size [expr {2 * $dbu}]
set hits {}
set spacing_layers {}
set totals [dict create spacing 0 min_width 0 max_width 0]
foreach layer_name [dict keys $rules] {
    lassign [dict get $rules $layer_name] layer table floor reach min_width max_width
    set half [expr {($reach + 1) / 2}]
    set layer_shapes $shapes($layer_name)
    array unset bins
    array unset parent
    array unset covered
    set index 0
    foreach shape $layer_shapes {
        lassign $shape x0 y0 x1 y1
        for {set column [expr {($x0 - $half) / $bin_size}]} {$column <= ($x1 + $half) / $bin_size} {incr column} {
            for {set row [expr {($y0 - $half) / $bin_size}]} {$row <= ($y1 + $half) / $bin_size} {incr row} {
                lappend bins($column,$row) $index
            }
        }
        set parent($index) $index
        incr index
    }

    set candidates {}
    foreach key [array names bins] {
        lassign [split $key ,] column row
        set members $bins($key)
        set count [llength $members]
        for {set m 0} {$m < $count - 1} {incr m} {
            set a [lindex $members $m]
            lassign [lindex $layer_shapes $a] ax0 ay0 ax1 ay1 anet
            foreach b [lrange $members [expr {$m + 1}] end] {
                lassign [lindex $layer_shapes $b] bx0 by0 bx1 by1 bnet
                set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
                if {$dx >= $reach} continue
                set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
                if {$dy >= $reach} continue
                if {(max($ax0, $bx0) - $half) / $bin_size != $column || (max($ay0, $by0) - $half) / $bin_size != $row} continue
                if {$anet eq $bnet && $dx <= 0 && $dy <= 0} {
                    if {$bx0 >= $ax0 && $by0 >= $ay0 && $bx1 <= $ax1 && $by1 <= $ay1} {
                        set covered($b) 1
                    } elseif {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1} {
                        set covered($a) 1
                    }
                    set parent([find_root $a]) [find_root $b]
                    continue
                }
                set prl 0
                if {$dx > 0 && $dy > 0} {
                    set gap [expr {hypot($dx, $dy)}]
                } elseif {$dx > 0} {
                    set gap $dx
                    set prl [expr {min($ay1, $by1) - max($ay0, $by0)}]
                } elseif {$dy > 0} {
                    set gap $dy
                    set prl [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
                } else {
                    set gap 0
                }
                set widths [list [expr {min($ax1 - $ax0, $ay1 - $ay0)}] [expr {min($bx1 - $bx0, $by1 - $by0)}]]
                # The kit writes its table steps a quarter nanometre under round values (0.49975, 1.79975) to mean
                # "from the round value on". The database's units round them up to the round value, and findV55Spacing
                # takes a step only when the width or run exceeds it, so each lookup asks one unit more.
                set required $floor
                if {$table} {
                    set wider [tcl::mathfunc::max {*}$widths]
                    set required [expr {max($required, [$layer findV55Spacing [expr {$wider + 1}] [expr {$prl + 1}]])}]
                }
                if {$prl > 0 && [dict exists $long_edge_spacing $layer_name]} {
                    set longest [expr {max($ax1 - $ax0, $ay1 - $ay0, $bx1 - $bx0, $by1 - $by0)}]
                    set long_edge [expr {round([dict get $long_edge_spacing $layer_name] * $dbu)}]
                    if {$longest >= $long_edge} {
                        set required [expr {max($required, $long_edge)}]
                    }
                }
                if {$gap < $required} {
                    set x [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2}]
                    set y [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2}]
                    lappend candidates [list $a $b $anet $bnet $x $y $gap $required $widths $prl]
                }
            }
        }
    }

    set pairs 0
    set smallest {}
    foreach candidate $candidates {
        lassign $candidate a b anet bnet x y gap required widths prl
        if {[info exists covered($a)] || [info exists covered($b)]} continue
        if {$anet eq $bnet && [find_root $a] == [find_root $b]} continue
        incr pairs
        if {$smallest eq "" || $gap < $smallest} {
            set smallest $gap
        }
        lappend hits [list $layer_name $y $x "spacing $layer_name $anet $bnet at [um $x] [um $y] gap [um $gap] needs\
            [um $required] widths [um [lindex $widths 0]] [um [lindex $widths 1]] prl [um $prl]"]
    }

    # WIDTHS
    set under_min 0
    set over_max 0
    for {set index 0} {$index < [llength $layer_shapes]} {incr index} {
        if {[info exists covered($index)]} continue
        lassign [lindex $layer_shapes $index] x0 y0 x1 y1 name
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set place "[um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]"
        if {$width < $min_width} {
            incr under_min
            lappend hits [list $layer_name $y0 $x0 "min_width $layer_name $name at $place width [um $width] needs [um $min_width]"]
        } elseif {$max_width && $width > $max_width} {
            incr over_max
            lappend hits [list $layer_name $y0 $x0 "max_width $layer_name $name at $place width [um $width] allows [um $max_width]"]
        }
    }

    set smallest_gap none
    if {$pairs} {
        set smallest_gap [um $smallest]
        lappend spacing_layers "$layer_name $pairs down to $smallest_gap um"
    }
    puts "layer $layer_name shapes [llength $layer_shapes] inside_same_net_metal [array size covered] spacing_pairs $pairs\
        smallest_gap $smallest_gap under_min_width $under_min over_max_width $over_max"
    dict incr totals spacing $pairs
    dict incr totals min_width $under_min
    dict incr totals max_width $over_max
}

# REPORT
set limit 200
set index 0
foreach hit [lsort -index 0 [lsort -real -index 2 [lsort -real -index 1 $hits]]] {
    if {[incr index] > $limit} break
    puts [lindex $hit 3]
}
if {[llength $hits] > $limit} {
    puts "... and [expr {[llength $hits] - $limit}] more"
}
dict for {rule count} $totals {
    puts "total_$rule $count"
}

if {[dict get $totals spacing] || [dict get $totals min_width] || [dict get $totals max_width]} {
    set counts "[dict get $totals spacing] pairs under the spacing table"
    if {[dict get $totals spacing]} {
        append counts " ([join $spacing_layers {, }])"
    }
    append counts ", [dict get $totals min_width] shapes under minimum width, [dict get $totals max_width] over MAXWIDTH"
    set problems [linsert $problems 0 $counts]
}
if {[llength $problems]} {
    puts "FAIL check_spacing: [join $problems {; }]"
    exit 1
}
puts "PASS check_spacing"
