# STORE CAM ARRANGEMENT
# Each store entry is a column of its own flops in address-bit order, with its two clock gates beside them. A
# thread's entries stand side by side in a band and the eight bands fill the height of the left side, so every
# address bit runs across each band in one row from the pins on the left edge. The flops and gates are held FIRM
# while the global placer gathers each comparator around its column.
set cam_threads 8
set cam_gutter 2.16                   ;# port buffers and registers of the left-edge pins
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# ENTRIES
# An entry is found by the names of its clock gates. Its address and byte-enable flops are the loads of the entry
# gate, and the hold and line-match flops carry the entry's own name.
foreach inst [$block getInsts] {
    if {![regexp {^u_store_cam\.g_thread\\?\[(\d+)\\?\]\.g_entry\\?\[(\d+)\\?\]\.(\S+)$} [$inst getName] -> \
            thread entry local]} continue
    set master [[$inst getMaster] getName]
    if {[string match u_entry_gate* $local] && [string match ICG* $master]} {
        set gate($thread,$entry) $inst
    } elseif {[string match u_hold_gate* $local] && [string match ICG* $master]} {
        set hold_gate($thread,$entry) $inst
    } elseif {[string match $::env(SCAN_FLOP)* $master]} {
        lappend own($thread,$entry) [list [$inst getName] $inst]
    }
}
set threads {}
set entries {}
foreach key [array names gate] {
    lassign [split $key ,] thread entry
    dict set threads $thread 1
    dict set entries $entry 1
}
set threads [lsort -integer [dict keys $threads]]
set entries [lsort -integer [dict keys $entries]]
if {[llength $threads] != $cam_threads} {
    error "found store entries of [llength $threads] threads, not $cam_threads"
}

set cam_cells {}
set column_size 0
foreach thread $threads {
    foreach entry $entries {
        set key $thread,$entry
        if {![info exists gate($key)] || ![info exists hold_gate($key)] || ![info exists own($key)]} {
            error "store entry $thread.$entry lacks a clock gate or its own flops"
        }
        set gated {}
        foreach iterm [[[$gate($key) findITerm GCLK] getNet] getITerms] {
            set load [$iterm getInst]
            if {[string match $::env(SCAN_FLOP)* [[$load getMaster] getName]]} {
                lappend gated [list [$load getName] $load]
            }
        }
        # Bit order comes from the register names, so every column holds the same bit in the same row.
        set column($key) {}
        foreach pair [concat [lsort -dictionary -index 0 $own($key)] [lsort -dictionary -index 0 $gated]] {
            lappend column($key) [lindex $pair 1]
        }
        if {$column_size == 0} {
            set column_size [llength $column($key)]
            set gated_size [llength $gated]
        } elseif {[llength $column($key)] != $column_size || [llength $gated] != $gated_size} {
            error "store entry $thread.$entry has [llength $column($key)] flops, others $column_size"
        }
        lappend cam_cells {*}$column($key) $gate($key) $hold_gate($key)
    }
}

# ENTRY AREA
# A cell belongs to an entry when it reads that entry's cells and otherwise only nets from outside the entries:
# the comparator, byte overlap and hold logic. Cells that read several entries (the drain read multiplexer, the
# thread select) are shared out over all of them.
set padded_masters {}
foreach name $padded {
    dict set padded_masters $name 1
}
proc padded_area {inst} {
    set master [$inst getMaster]
    set pad [expr {[dict exists $::padded_masters [$master getName]] ? 2 * $::site : 0}]
    return [expr {double([$master getWidth] + $pad) * [$master getHeight] / $::dbu / $::dbu}]
}
proc entry_inputs {inst} {
    set owners {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [info exists ::owner([$driver getInst])]} {
            dict set owners $::owner([$driver getInst]) 1
        }
    }
    return [dict keys $owners]
}

foreach key [array names column] {
    foreach inst [concat $column($key) $gate($key) $hold_gate($key)] {
        set owner($inst) $key
    }
}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isSequential] && ![info exists owner($inst)]} {
        lappend logic $inst
    }
}
set grown 1
while {$grown} {
    set grown 0
    set rest {}
    foreach inst $logic {
        set owners [entry_inputs $inst]
        if {[llength $owners] == 1} {
            set owner($inst) [lindex $owners 0]
            set grown 1
        } else {
            lappend rest $inst
        }
    }
    set logic $rest
}
set entry_count [array size column]
set entry_area 0.0
foreach inst [array names owner] {
    set entry_area [expr {$entry_area + [padded_area $inst]}]
}
set shared_area 0.0
foreach inst $logic {
    if {[llength [entry_inputs $inst]]} {
        set shared_area [expr {$shared_area + [padded_area $inst]}]
    }
}
set entry_area [expr {$entry_area / $entry_count}]
set shared_area [expr {$shared_area / $entry_count}]

# BANDS AND TILES
# The rows that start at the left edge of the core run the full height, and each thread takes an eighth of them. An
# entry's tile is as wide as its cells and its share of the shared logic need at the block's own utilization of the
# rows, so that the CAM is no denser than the rest of the block.
set row_area 0.0
set left_rows {}
set core [$block getCoreArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    if {[$box xMin] == [$core xMin]} {
        lappend left_rows [list [$box yMin] $row]
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [padded_area $inst]}]
    }
}
set utilization [expr {$cell_area / $row_area}]
set left_rows [lsort -integer -index 0 $left_rows]
set row_height [[[lindex $left_rows 0 1] getSite] getHeight]
set band_rows [expr {[llength $left_rows] / $cam_threads}]
if {$band_rows < $column_size} {
    error "a band of $band_rows rows cannot hold a column of $column_size flops"
}
set band_height [expr {double($band_rows) * $row_height / $dbu}]
set tile_sites [expr {int(ceil(($entry_area + $shared_area) / ($band_height * $utilization) * $dbu / $site))}]
set tile_width [expr {$tile_sites * $site}]
set cam_x [expr {[$core xMin] + round($cam_gutter * $dbu / $site) * $site}]

# SITES TAKEN
# Taps, end caps and macros already stand in the rows. Each placed cell takes its padding with it.
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}
set moved 0
proc place_in_row {inst row x x_limit} {
    set master [$inst getMaster]
    set pad [expr {[dict exists $::padded_masters [$master getName]] ? $::site : 0}]
    set y [[$row getBBox] yMin]
    set spans [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
    set wanted $x
    set clear 0
    while {!$clear} {
        set clear 1
        foreach span $spans {
            lassign $span left right
            if {$x - $pad < $right && $x + [$master getWidth] + $pad > $left} {
                set x [expr {$right + $pad}]
                set clear 0
            }
        }
    }
    if {$x + [$master getWidth] + $pad > min($x_limit, [[$row getBBox] xMax])} {
        error "[$inst getName] does not fit its tile in the row at y $y"
    }
    if {$x != $wanted} {
        incr ::moved
    }
    dict lappend ::taken $y [list [expr {$x - $pad}] [expr {$x + [$master getWidth] + $pad}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# PLACEMENT
# Thread 0 takes the lowest band and entry 0 the leftmost tile. The flops of a column alternate between two places
# row by row. A straight column filled every density bin of the global placer over it, so its overflow could not
# reach the goal, and the growing penalty threw other cells across the die (WNS -908 ps after repair). Each clock
# gate takes the free place beside a flop in the middle of its flops.
set hold_size [expr {$column_size - $gated_size}]
foreach thread $threads {
    set first_row [expr {$thread * [llength $left_rows] / $cam_threads + ($band_rows - $column_size) / 2}]
    foreach entry $entries {
        set key $thread,$entry
        set tile_x [expr {$cam_x + $entry * $tile_width}]
        set limit [expr {$tile_x + $tile_width}]
        set flop_width [expr {[[[lindex $column($key) 0] getMaster] getWidth] + 2 * $site}]
        set index 0
        foreach flop $column($key) {
            set x [expr {$tile_x + $site + ($index % 2) * $flop_width}]
            place_in_row $flop [lindex $left_rows [expr {$first_row + $index}] 1] $x $limit
            incr index
        }
        set gate_x [expr {$tile_x + $flop_width + $site}]
        set gate_index [expr {$hold_size + $gated_size / 2}]
        set hold_index [expr {$hold_size / 2}]
        set gate_row [lindex $left_rows [expr {$first_row + $gate_index - $gate_index % 2}] 1]
        set hold_row [lindex $left_rows [expr {$first_row + $hold_index - $hold_index % 2}] 1]
        place_in_row $gate($key) $gate_row $gate_x $limit
        place_in_row $hold_gate($key) $hold_row $gate_x $limit
    }
}

set out [open $reports/cam_place.txt w]
puts $out "threads $cam_threads"
puts $out "entries_per_thread [llength $entries]"
puts $out "flops_per_entry $column_size"
puts $out [format "entry_area_um2 %.2f" $entry_area]
puts $out [format "shared_area_per_entry_um2 %.2f" $shared_area]
puts $out [format "row_utilization_pct %.1f" [expr {100 * $utilization}]]
puts $out "left_rows [llength $left_rows]"
puts $out [format "band_rows %d height_um %.2f" $band_rows $band_height]
puts $out [format "tile_sites %d width_um %.3f" $tile_sites [expr {double($tile_width) / $dbu}]]
puts $out [format "cam_x_um %.3f %.3f" [expr {double($cam_x) / $dbu}] \
    [expr {double($cam_x + [llength $entries] * $tile_width) / $dbu}]]
puts $out "held_cells [llength $cam_cells]"
puts $out "cells_moved_off_their_slot $moved"
close $out
puts [exec cat $reports/cam_place.txt]
