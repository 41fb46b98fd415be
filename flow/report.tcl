proc report_stage {stage} {
    set file $::reports/$stage.rpt
    set block $::block

    # CELLS
    set cells 0
    set buffers_and_ties 0
    set flops 0
    set slvt 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] ne "CORE"} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(BUF|TIE|HB)} $name]} {
            incr buffers_and_ties
        }
        if {[regexp {^(SDF|DFF)} $name]} {
            incr flops
        }
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    set points [[$block getCoreAreaPolygon] getPoints]
    set twice_area 0.0
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        set next [$points get [expr {($index + 1) % [$points size]}]]
        set twice_area [expr {$twice_area + double([$point x]) * [$next y] - double([$next x]) * [$point y]}]
    }
    set core_area [expr {abs($twice_area) / 2 / $::dbu / $::dbu}]

    set out [open $file w]
    puts $out [format "cells %d" $cells]
    puts $out [format "cells_without_buffers_and_ties %d" [expr {$cells - $buffers_and_ties}]]
    puts $out [format "flops %d" $flops]
    puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $out [format "cell_area_um2 %.1f" $cell_area]
    puts $out [format "macro_area_um2 %.1f" $macro_area]
    puts $out [format "core_area_um2 %.1f" $core_area]
    puts $out [format "tap_area_um2 %.1f" $tap_area]
    puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    puts $out [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $out [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $out [format "setup_violations %d" [sta::endpoint_violation_count max]]
    puts $out [format "max_slew_violations %d" [sta::max_slew_violation_count]]
    puts $out [format "max_capacitance_violations %d" [sta::max_capacitance_violation_count]]
    close $out

    # TIMING
    report_tns > $::reports/$stage.timing.rpt
    report_wns >> $::reports/$stage.timing.rpt
    report_worst_slack -max >> $::reports/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::reports/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 50 -format end -digits 1 >> $::reports/$stage.timing.rpt
    puts [exec cat $file]
}

# Violating paths grouped by start and end register, with bit indexes dropped, so that an RTL path shows once.
# The path's pins run from its end back to its start, so the first clock pin met is the launching register's.
proc report_path_families {stage} {
    set families {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
        set pins [[$path_end path] pins]
        set start [get_full_name [lindex $pins end]]
        foreach pin $pins {
            if {[regexp {/(CLK|rclk)$} [get_full_name $pin]]} {
                set start [get_full_name $pin]
                break
            }
        }
        set end [get_full_name [$path_end pin]]
        set key [list [regsub -all {\\?\[\d+\\?\]} [regsub {/(CLK|rclk)$} $start ""] {[*]}] \
                      [regsub -all {\\?\[\d+\\?\]} [regsub {/[A-Z]+$} $end ""] {[*]}]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $families $key]} {
            dict set families $key [list $slack 0 [llength $pins]]
        }
        lassign [dict get $families $key] worst count depth
        dict set families $key [list [expr {min($worst, $slack)}] [incr count] $depth]
    }
    set rows {}
    dict for {key value} $families {
        lappend rows [concat $value $key]
    }
    set out [open $::reports/$stage.families.rpt w]
    puts $out [format "%9s %6s %5s  %-50s %s" worst_ps paths pins start end]
    foreach row [lsort -real -index 0 $rows] {
        lassign $row worst count depth start end
        puts $out [format "%9.1f %6d %5d  %-50s %s" $worst $count $depth $start $end]
    }
    close $out
}
