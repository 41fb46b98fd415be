set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow/padding.tcl
source $flow/report.tcl
source $flow/fill.tcl

# PARASITICS OF THE ROUTED WIRES
# The routed wires come extracted from a session of their own (LMQ_SPEF), read once for each loaded corner. Without
# the SPEF the stage timed ideal wires and read +126 ps of setup slack where the final stage read -182 ps. Extracted
# here, the block lost the router's patches, and the detailed route of the ECO began with 1.1 million violations
# where it begins with hundreds from the same database (record Closure run 3). The kit has one set of extraction
# rules, so both corners read the same file.
proc annotate_wires {spef} {
    if {[llength $::corners] > 1} {
        foreach corner $::corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}
annotate_wires $::env(LMQ_SPEF)
set stage [file rootname [file tail $::env(LMQ_OUT)]]
report_stage ${stage}_input
report_path_families ${stage}_input
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/${stage}_input.hold.rpt

# TIMING ECO
# The last setup and hold misses are repaired on the extracted wires. Cells that move or are added lose their nets'
# wires, and only those nets are routed again. The stage runs twice, the second time on the first one's routed and
# extracted result, because the nets routed again come back with other wires than the repair assumed.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
# The nets that the repair changes are routed again from an incremental global route. Closure run 6 gave that
# route a band of two gcells along the notch's inner edges at a fifth of its capacity: the guides of the net that
# kept a marker still crossed the notch corner, and setup at the bank under the notch fell from +11.6 to -2.5 ps,
# so the band is gone again.
global_route -start_incremental
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
# Setup is repaired by sizing, threshold swaps and pin swaps only. Buffer removal and rebuffering build a net's
# tree from the global route, which on a routed block can leave the net's pins unjoined: the second pass on
# closure-4 stopped at its first move (RSZ-0074), also after a fresh global route of the whole block.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
# Sizing for setup raises the load on some drivers, so slew and capacitance are repaired again.
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)

# Cells that the repair left as they were are locked while the new and resized ones are legalized, so that only
# the nets of those move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
# The clock trunks come from the trunk stage with FIXED wiring, which the detailed router keeps. A trunk net that
# loses its wires here is routed again like any other net and may then run on M1 to M4, so the stage counts them.
proc fixed_wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    $decoder next
    return [expr {[$decoder getWireType] eq "FIXED"}]
}
set fixed_touched 0
dict for {name net} $touched {
    incr fixed_touched [fixed_wiring $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again, $fixed_touched of them with FIXED wiring"
# The routed block still holds the router's detours where its last iteration left violations, so the incremental
# route of the touched nets is allowed to end over capacity there, and the detailed router takes them as they come.
global_route -end_incremental -resistance_aware -allow_congestion

# DETAILED ROUTE OF THE TOUCHED NETS
# The router can stop with DRT-1231, a pin without an access point, on a net near the changes that it did not route
# again (entry_line[444]_reg/SI in the first pass of the pre-release run at 60f0cf2). The nets of that pin's cell then
# lose their wires too and the route starts again, at most twice more. The router's messages are copied to a log of
# the attempt, which is where the pin is named.
proc eco_route {round} {
    global block reports stage
    set report $reports/${stage}_drc.rpt
    for {set attempt 1} {1} {incr attempt} {
        file delete -force $report
        set log $reports/${stage}_${round}_route_$attempt.log
        utl::teeFileBegin $log
        set failed [catch {
            detailed_route -output_drc $report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
        } message]
        utl::teeFileEnd
        if {!$failed} {
            return
        }
        set file [open $log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
        close $file
        if {$attempt == 3 || ![llength $pins]} {
            error "eco: the $round detailed route stopped in attempt $attempt: $message"
        }
        global_route -start_incremental
        foreach {- pin} $pins {
            set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $name]]
            }
            if {$inst eq "NULL"} {
                error "eco: the cell of pin $pin is not in the block"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [fixed_wiring $net] || [$net getWire] eq "NULL"} continue
                puts "eco: $round route, attempt $attempt stopped at $pin, [$net getName] routed again"
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -resistance_aware -allow_congestion
    }
}
eco_route touched

# MARKERS LEFT BY THE ROUTE
# Where the detailed route ends with markers, the nets that they name and the nets of the cells within 2 um of
# them lose their wires and are routed again once, from a new global route. Clock trunks keep their FIXED wires. The guides of the marker nets are
# written to the log first, so that a marker that stays can be traced to its global route.
proc marker_nets {report} {
    global block dbu
    set nets {}
    set markers 0
    if {![file exists $report]} {
        puts "eco: the detailed route wrote no marker report"
        return $nets
    }
    set f [open $report]
    while {[gets $f line] >= 0} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "eco: net $name of a marker is not in the block"
            }
            if {![$net isSpecial] && ![fixed_wiring $net]} {
                dict set nets [$net getName] $net
            }
        }
        if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line \
                - x0 y0 x1 y1 layer]} {
            incr markers
            puts "eco: marker ($x0, $y0) - ($x1, $y1) on $layer"
            set margin [expr {round(2.0 * $dbu)}]
            set rx0 [expr {round($x0 * $dbu) - $margin}]
            set ry0 [expr {round($y0 * $dbu) - $margin}]
            set rx1 [expr {round($x1 * $dbu) + $margin}]
            set ry1 [expr {round($y1 * $dbu) + $margin}]
            foreach inst [$block getInsts] {
                set box [$inst getBBox]
                if {[$box xMax] < $rx0 || [$box xMin] > $rx1 || [$box yMax] < $ry0 || [$box yMin] > $ry1} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && ![fixed_wiring $net]} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }
    close $f
    if {$markers && ![dict size $nets]} {
        error "eco: $markers markers in $report name no net"
    }
    return $nets
}
set nets [marker_nets $reports/${stage}_drc.rpt]
if {[dict size $nets]} {
    puts "eco: [dict size $nets] nets at the markers routed again: [dict keys $nets]"
    dict for {name net} $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            puts [format "eco: guide %s %s (%.3f, %.3f) - (%.3f, %.3f)" $name [[$guide getLayer] getName] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    global_route -start_incremental
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -resistance_aware -allow_congestion
    file rename -force $reports/${stage}_drc.rpt $reports/${stage}_drc_first.rpt
    eco_route markers
}

# FILL
place_fillers
check_placement -verbose
global_connect
write_db $::env(LMQ_OUT)

# TIMING AFTER THE ECO
# The database is written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(LMQ_OUT)].spef
write_spef $spef
annotate_wires $spef
report_stage $stage
report_path_families $stage
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/$stage.hold.rpt
