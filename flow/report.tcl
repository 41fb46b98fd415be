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
    report_tile_density $stage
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

# Cell area in each 10 um tile against the row area there, fillers left out. Tiles with less than a third of their
# area in rows (the core margin, macros, the notch) are not rated. The padded figure adds the padding sites.
proc add_tile_area {array_name x0 y0 x1 y1} {
    upvar $array_name area
    set tile $::tile_size
    for {set column [expr {$x0 / $tile}]} {$column * $tile < $x1} {incr column} {
        set width [expr {min($x1, ($column + 1) * $tile) - max($x0, $column * $tile)}]
        for {set row [expr {$y0 / $tile}]} {$row * $tile < $y1} {incr row} {
            set height [expr {min($y1, ($row + 1) * $tile) - max($y0, $row * $tile)}]
            set key $column,$row
            set area($key) [expr {([info exists area($key)] ? $area($key) : 0.0) + double($width) * $height}]
        }
    }
}

proc report_tile_density {stage} {
    set ::tile_size [expr {10 * $::dbu}]
    set site [[[lindex [$::block getRows] 0] getSite] getWidth]
    set padded_masters {}
    foreach name $::padded {
        dict set padded_masters $name 1
    }
    array set rows {}
    array set cells {}
    array set padded {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        add_tile_area rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        add_tile_area cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        set pad [expr {[dict exists $padded_masters [$master getName]] ? $site : 0}]
        add_tile_area padded [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]
    }

    set die [$::block getDieArea]
    set columns [expr {([$die xMax] + $::tile_size - 1) / $::tile_size}]
    set tile_rows [expr {([$die yMax] + $::tile_size - 1) / $::tile_size}]
    set worst {}
    set worst_padded 0.0
    set lines {}
    for {set row [expr {$tile_rows - 1}]} {$row >= 0} {incr row -1} {
        set line [format "%5d" [expr {$row * 10}]]
        for {set column 0} {$column < $columns} {incr column} {
            set key $column,$row
            if {![info exists rows($key)] || $rows($key) < $::tile_size * $::tile_size / 3.0} {
                append line "     -"
                continue
            }
            set percent [expr {[info exists cells($key)] ? 100.0 * $cells($key) / $rows($key) : 0.0}]
            append line [format " %5.1f" $percent]
            lappend worst [list $percent [expr {$column * 10}] [expr {$row * 10}]]
            if {[info exists padded($key)]} {
                set worst_padded [expr {max($worst_padded, 100.0 * $padded($key) / $rows($key))}]
            }
        }
        lappend lines $line
    }
    set worst [lsort -real -decreasing -index 0 $worst]

    set out [open $::reports/$stage.tiles.rpt w]
    puts $out [format "max_tile_pct %.1f at x %d y %d um" {*}[lindex $worst 0]]
    puts $out [format "max_tile_padded_pct %.1f" $worst_padded]
    puts $out "highest tiles (pct x y):"
    foreach entry [lrange $worst 0 9] {
        puts $out [format "  %5.1f %4d %4d" {*}$entry]
    }
    puts $out "cell area per 10 um tile, % of the row area (lower-left corner of each tile):"
    set header "  y\\x"
    for {set column 0} {$column < $columns} {incr column} {
        append header [format " %5d" [expr {$column * 10}]]
    }
    puts $out $header
    puts $out [join $lines "\n"]
    close $out
}
