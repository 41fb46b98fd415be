set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow/padding.tcl
source $flow/report.tcl
source $flow/fill.tcl
source $flow/wires.tcl
set stage [file rootname [file tail $::env(LMQ_OUT)]]

# DETAILED ROUTE OF THE TOUCHED NETS
# The router can stop with DRT-1231, a pin without an access point, on a net near the changes that it did not route
# again (entry_line[444]_reg/SI in the first pass of the pre-release runs at 60f0cf2). A stopped router leaves the
# block with no signal wire at all, and run again in the same session it routed every net from the guides and stuck
# at 58 violations. So the block is written to LMQ_RETRY before each route, and a stopped session names the pins in
# LMQ_RETRY.pins and ends with status 3. The next session starts from that copy and frees the nets of the named
# pins' cells first. The router's messages go to a log of each route, which is where the pins are named.
proc free_cell_nets {pins} {
    global block
    foreach pin $pins {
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
            puts "eco: [$net getName] at $pin is routed again"
            odb::dbWire_destroy [$net getWire]
        }
    }
}
if {[file exists $::env(LMQ_IN).pins]} {
    set file [open $::env(LMQ_IN).pins]
    set pins [read $file]
    close $file
    global_route -start_incremental
    free_cell_nets $pins
    global_route -end_incremental -resistance_aware -allow_congestion
}

proc route_or_retry {round} {
    global reports stage
    write_db $::env(LMQ_RETRY)
    set report $reports/${stage}_drc.rpt
    file delete -force $report
    set log $reports/${stage}_${round}_route_$::env(LMQ_ATTEMPT).log
    utl::teeFileBegin $log
    set failed [catch {
        detailed_route -output_drc $report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
    } message]
    utl::teeFileEnd
    if {!$failed} {
        return
    }
    set file [open $log]
    set pins [lsort -unique [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} \
                                                [read $file]] {set pin}]]
    close $file
    if {![llength $pins]} {
        error "eco: the $round detailed route stopped: $message"
    }
    set file [open $::env(LMQ_RETRY).pins w]
    puts $file $pins
    close $file
    puts "eco: the $round route stopped at [llength $pins] pins without an access point ($pins), the block before\
        it is in $::env(LMQ_RETRY)"
    exit 3
}
route_or_retry touched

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
    route_or_retry markers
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
