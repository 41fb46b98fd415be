# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]

# OUTLINE
# A 1.6:1 box whose upper-right quarter is left to the L1 tag array. The core is the outline inset by the margin,
# so its area is the lower band plus the upper-left quarter. Width and height are kept to 1.08 um, so the notch
# corner falls on the row and site grids. Macros are placed on a 2.16 um grid, a whole number of rows and of M4
# tracks, so that their pins meet the tracks.
set margin 2.16
set grid 2.16
set outline_grid 1.08
proc core_area_of {height {width ""}} {
    if {$width eq ""} {
        set width [expr {$::env(ASPECT_RATIO) * $height}]
    }
    set m $::margin
    return [expr {($width - 2 * $m) * ($height / 2 - 2 * $m) + ($width / 2 - 2 * $m) * $height / 2}]
}
if {[info exists ::env(OUTLINE_HEIGHT)] && $::env(OUTLINE_HEIGHT) ne ""} {
    set height $::env(OUTLINE_HEIGHT)
} else {
    set low 20.0
    set high 1000.0
    while {$high - $low > 0.01} {
        set middle [expr {($low + $high) / 2}]
        if {[core_area_of $middle] < $core_target} {
            set low $middle
        } else {
            set high $middle
        }
    }
    set height [expr {round($high / $outline_grid) * $outline_grid}]
}
set width [expr {round($::env(ASPECT_RATIO) * $height / $outline_grid) * $outline_grid}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] $margin \
                    [expr {$width - $margin}] [expr {$notch_y - $margin}] \
                    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
                    [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set outline [open $reports/outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "core_target_um2 %.1f" $core_target]
puts $outline [format "core_area_um2 %.1f" [core_area_of $height $width]]
puts $outline [format "die_um %.2f %.2f" $width $height]
puts $outline [format "notch_um %.2f %.2f" [expr {$width - $notch_x}] [expr {$height - $notch_y}]]
close $outline

# MACROS
set macro_width 6.08
set macro_height 16.8
set channel 8.64             ;# pin channel between two facing macros
set halo 1.08                ;# rows kept clear around every macro
set bank_gap [expr {2 * $halo}]
set bank_right_space 4.32
proc on_sites {x} {
    return [expr {round($x / 0.054) * 0.054}]
}
proc on_rows {y} {
    return [expr {round($y / $::grid) * $::grid}]
}
proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
}

set store_data {}
set merge_list {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    set name [$inst getName]
    if {[regexp {^u_store_data\.\S*\[(\d+)\\?\]\S*u_bank_(low|high)\.} $name -> thread half]} {
        dict set store_data $thread $half $inst
    } elseif {[string match u_merge_list.* $name]} {
        lappend merge_list $inst
    } else {
        error "macro $name belongs to neither the store data nor the merged-load list"
    }
}
if {[dict size $store_data] != 8 || [llength $merge_list] != 2} {
    error "expected 8 store-data macro pairs and 2 merged-list macros"
}

# Store-data bank under the notch, four pairs wide and two high. Macro 0 of a pair (bytes 0 to 3) is mirrored
# so that both macros of a thread face one pin channel.
set pair_width [expr {2 * $macro_width + $channel}]
set bank_width [expr {4 * $pair_width + 3 * $bank_gap}]
set bank_height [expr {2 * $macro_height + $bank_gap}]
set bank_x [on_sites [expr {$width - $margin - $bank_right_space - $bank_width}]]
# The bank sits below the band's middle. Over a macro only M6 runs horizontally, so the wires from the upper-left
# quarter to the right part of the lower band pass the notch corner above the bank, where the global route of the
# centred bank put about 100 M4 wires in every 4.32 um of height. Of the drops on the row grid, 6.48 um keeps the
# single row between the bank's rows where it was against the M8 straps. At 4.32 um pdngen could not join the core
# grid's M5 there to M8, and at 2.16 um its repair stacks came against reserved M6 tracks.
set bank_drop 6.48
set band_middle [expr {($margin + $notch_y - $margin) / 2}]
set bank_y [on_rows [expr {$band_middle - $bank_height / 2 - $bank_drop}]]
dict for {thread pair} $store_data {
    set x [on_sites [expr {$bank_x + ($thread % 4) * ($pair_width + $bank_gap)}]]
    set y [on_rows [expr {$bank_y + ($thread / 4) * ($macro_height + $bank_gap)}]]
    place_macro_at [dict get $pair low] $x $y MY
    place_macro_at [dict get $pair high] [on_sites [expr {$x + $macro_width + $channel}]] $y R0
}

# Over the bank only M6 runs horizontally, and the read data of the threads to the right reach the forwarding
# logic left of the bank over its leftmost macros. With cells up against the halo there, the wires dropped from M6
# to their pins at the macros' edge, where the detailed router left its last violations in closure runs 2 and 3.
# Cells keep a further 4.32 um from the bank's left edge, so that those wires come down clear of the macros.
set bank_keepout 4.32
set keepout_right [expr {$bank_x - $halo - 0.54}]   ;# clear of the rows' end caps
lappend keepouts [list [expr {$keepout_right - $bank_keepout}] [expr {$bank_y - $halo}] $keepout_right \
    [expr {$bank_y + $bank_height + $halo}]]

# Merged-load list on the bottom edge, left of the bank, pins facing across one channel.
set merge_list [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $merge_list]
set merge_x [on_sites [expr {$bank_x - $channel - $pair_width}]]
place_macro_at [lindex $merge_list 0] $merge_x $margin MY
place_macro_at [lindex $merge_list 1] [on_sites [expr {$merge_x + $macro_width + $channel}]] $margin R0
