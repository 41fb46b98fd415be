set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow/padding.tcl
source $flow/report.tcl
source $flow/fill.tcl
source $flow/wires.tcl

# INPUT TIMING
annotate_wires $::env(LMQ_SPEF)
set stage [string map {_repaired {}} [file rootname [file tail $::env(LMQ_OUT)]]]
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
# Sizing for setup raises the load on some drivers, so slew and capacitance are repaired again. This second repair
# can stop with RSZ-0074 where it rebuilds a net from a global route that no longer joins its pins (net1627 of the
# pre-release run's second pass). Its buffers are then left out, and the electrical check after the route still
# stops the build on any pin over a limit.
if {[catch {repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)} message]} {
    puts "eco: the repair of slew and capacitance after sizing stopped: $message"
}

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

# The touched nets are routed in a session of their own (flow/eco_route.tcl), which the router's stops can restart.
write_db $::env(LMQ_OUT)
