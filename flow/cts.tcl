source [file dirname [info script]]/setup.tcl
source $flow/padding.tcl
source $flow/report.tcl
source $flow/image.tcl

# MACRO CLOCK PINS
# The tree builder would give the 18 macros a tree of their own, clocked well ahead of the flops. Their clock pins
# leave the clock net here and join the register tree once it stands.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        if {[[$iterm getNet] getName] ne "clk"} {
            error "[$inst getName]/$name is on [[$iterm getNet] getName], not on clk"
        }
        $iterm disconnect
    }
}

# CLOCK GATE CLONES
# The tree below a gate with more than 60 flops took three or four levels, and the deepest of them set the insertion
# delay of the whole block (the 117 flops of the load match stage, four levels). Each gate with more than 48 flops is
# copied once for every further 45, and each copy clocks one group of neighbouring flops, so that the tree below any
# gate keeps to two levels. The copies share the gate's clock, enable and test enable.
# A gate whose flops stretch over more than 50 um is copied once for every further 50 um as well. The 31 flops of
# the configuration gate span 141 um along the middle of the block, and their tree took three levels, which made the
# tree builder add a balancing buffer to nearly every other gated branch. A miss entry's gate clocks its line flops
# beside the comparators in the upper-left quarter and its owner flops 90 um to the right, and at 100 um that one
# leaf net set the latest clock arrival and a clock-pin slew of 104 ps at SS (record Closure run 3).
set group_size 45
set group_span [expr {50 * $dbu}]
set cloned 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach sink [$gated_net getITerms] {
        if {[$sink isInputSignal]} {
            lappend sinks $sink
        }
    }
    set count [llength $sinks]
    if {!$count} continue
    set points {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend points [list $x $y $sink]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
    set groups [expr {$count > 48 ? ($count + $group_size - 1) / $group_size : 1}]
    set groups [expr {max($groups, ($span + $group_span - 1) / $group_span)}]
    if {$groups < 2} continue

    # Groups by k-means on the clock pin positions, seeded along the longer side of the flops' box.
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set centres {}
    for {set group 0} {$group < $groups} {incr group} {
        lappend centres [lrange [lindex $points [expr {($group * 2 + 1) * $count / ($groups * 2)}]] 0 1]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $groups {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance -1
            for {set group 0} {$group < $groups} {incr group} {
                lassign [lindex $centres $group] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $group
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        for {set group 0} {$group < $groups} {incr group} {
            set group_points [lindex $members $group]
            if {![llength $group_points]} continue
            set sum_x 0
            set sum_y 0
            foreach point $group_points {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            lset centres $group [list [expr {$sum_x / [llength $group_points]}] [expr {$sum_y / [llength $group_points]}]]
        }
    }

    # The gate keeps the first group, and each copy stands at the centre of its own.
    for {set group 1} {$group < $groups} {incr group} {
        set group_points [lindex $members $group]
        if {![llength $group_points]} continue
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$group]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block [$gated_net getName]_copy$group]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach point $group_points {
            set sink [lindex $point 2]
            $sink disconnect
            $sink connect $copy_net
        }
        lassign [lindex $centres $group] cx cy
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        incr cloned
    }
    lassign [lindex $centres 0] cx cy
    $gate setLocation $cx $cy
}
puts "clock gate copies: $cloned"

# CLOCK TREE
# The tree builder buffers below every clock gate, because one ICGx1 cannot drive a store entry's 45 clock pins
# within the clock slew limit. It builds every level with the root buffer unless told otherwise, and BUFx24 at each
# of the 1,100 level points of the gated branches took 480 um2 in the second pass, a third of it in the CAM column
# under the top edge. Root and level buffers are therefore BUFx12 and BUFx8.
# The trunk nets carry no double-spacing rule: in the second pass the global router had to drop it on the gated
# branches' root nets in that same column, and the detailed router met their spacing as violations on M5 to M7.
set tree_vt $::env(CTS_VT)
set tree_buffers [list BUFx4_ASAP7_75t_$tree_vt BUFx8_ASAP7_75t_$tree_vt BUFx12_ASAP7_75t_$tree_vt]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$tree_vt -tree_buf BUFx8_ASAP7_75t_$tree_vt \
    -buf_list $tree_buffers -apply_ndr none -sink_clustering_enable -repair_clock_nets {*}$::env(CTS_ARGS)

# LEAF BUFFERS
# The flops of one store entry are placed by address bit across the whole CAM, so the H-trees of the 96 entries
# share their level points, and their leaf buffers piled up there (up to 19% of a 10 um tile). Each buffer that
# drives only register clock pins moves to the centre of those pins before legalization.
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    set leaf 1
    foreach sink [[[$inst findITerm Y] getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set master [[$sink getInst] getMaster]
        if {[string match clkload* [[$sink getInst] getName]]} continue
        if {![$master isSequential] || [string match ICG* [$master getName]]} {
            set leaf 0
            break
        }
        lassign [$sink getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$leaf || $count == 0} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
}
puts "leaf buffers moved to their flops: $moved"

# FLOPS ON LEVEL NETS
# The tree builder can leave a flop on a net that drives leaf buffers, so that it is clocked one buffer ahead of
# its neighbours (u_store_data.drain_thread_read[2]_reg arrived 14 ps before any other sink of the routed block).
# Such a flop moves to the nearest of those leaf buffers.
set promoted 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set flops {}
    set leaves {}
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set load [$sink getInst]
        if {[regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
            lappend flops $sink
            continue
        }
        if {![string match clkbuf_* [$load getName]]} continue
        foreach below [[[$load findITerm Y] getNet] getITerms] {
            if {[regexp {^(SDF|DFF)} [[[$below getInst] getMaster] getName]]} {
                lappend leaves $load
                break
            }
        }
    }
    if {![llength $flops] || ![llength $leaves]} continue
    foreach flop $flops {
        lassign [$flop getAvgXY] found x y
        set best ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        $flop disconnect
        $flop connect [[$best findITerm Y] getNet]
        puts "[[$flop getInst] getName] moved from [$net getName] to [$best getName]"
        incr promoted
    }
}
puts "flops moved to a leaf buffer: $promoted"

# ROOT BUFFERS
# The tree builder puts the first buffers at the centre of their sinks, so the port's outside driver took 58 ps to
# charge the wire from the pin on the top edge. They move under the pin, and drive that wire themselves.
foreach port {clk reg_clk} {
    set bterm [$block findBTerm $port]
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMax] - 2 * $dbu}]
    foreach sink [[$bterm getNet] getITerms] {
        set inst [$sink getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            error "$port drives [$inst getName] directly"
        }
        $inst setLocation $x $y
        puts "root buffer [$inst getName] under the $port pin"
    }
}

# A net counts as gated when the path from its driver back to the clock port passes a clock gate.
proc gated {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Each macro gets a buffer of its own beside its clock pins, because its two pins load 50 fF, as much as 80 flops.
# The buffer hangs one level above the nearest ungated leaf buffer of flops. Hung on that leaf buffer's own net, the
# macros' pins came out latest of the whole tree (343.5 ps at SS by placement estimate in closure run 4) and held the
# delay buffers above them in place.
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[gated $net]} continue
    foreach sink [$net getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
            lappend leaf_buffers $inst
            break
        }
    }
}
if {![llength $leaf_buffers]} {
    error "no ungated leaf buffer on the clock tree"
}
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$tree_vt]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [[$inst findITerm rclk] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set above [$parent getFirstOutput]
    if {$above ne "NULL" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
        set parent [[[$above getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$inst findITerm rclk] connect $net
    [$inst findITerm wclk] connect $net
    # Left of the pins, outside the macro, where the detailed placement finds it a site.
    $buffer setLocation [expr {$x - 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    puts [format "macro clock %s on %s, beside %s" [$inst getName] [$buffer getName] [$best getName]]
    incr index
}

# PLACEMENT OF THE TREE
detailed_placement
estimate_parasitics -placement

# TIMING WITH THE TREE
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# DELAY BUFFERS
# The tree builder pads the shorter branches with delay buffers by its own delay model, before the moves above. On
# the placed tree the padded branches then came out latest: the 111 flops of closure run 3 without a delay buffer on
# their path took at most 329 ps at SS, and padded ones 374 ps. While the latest path holds a delay buffer, the one
# nearest its sink is taken out, and put back if that sink's arrival does not fall, the latest arrival rises or the
# spread of the arrivals grows, once it is within a margin that leaves the routed wires 15 ps of the skew limit.
set spread_limit 65.0
set clock_sinks {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} $master]} {
            lappend clock_sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif {[regexp {^BUF} $master] || [string match ICG* $master]} {
            set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
}
proc arrivals {} {
    set latest ""
    set earliest ""
    foreach pin $::clock_sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $pin]
        }
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return [list {*}$latest $earliest]
}
proc delay_buffers_above {pin} {
    set found {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $found
        }
        set inst [$driver getInst]
        if {[string match delaybuf_* [$inst getName]]} {
            lappend found $inst
        }
        set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
}
proc take_out {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    set saved [list [$inst getName] [$inst getMaster] [$inst getLocation] [$input getName] [$output getName] $loads]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    return $saved
}
proc put_back {saved} {
    lassign $saved name master location input output loads
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block $output]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$::block findNet $input]
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}
set kept {}
set removed 0
lassign [arrivals] latest latest_pin earliest
puts [format "clk arrivals before: latest %.1f ps, earliest %.1f ps" $latest $earliest]
while {1} {
    set candidates {}
    foreach inst [delay_buffers_above $latest_pin] {
        if {[lsearch -exact $kept [$inst getName]] < 0} {
            lappend candidates $inst
        }
    }
    if {![llength $candidates]} break
    set saved [take_out [lindex $candidates 0]]
    estimate_parasitics -placement
    lassign [arrivals] new_latest new_pin new_earliest
    set own [get_property $latest_pin arrival_max_rise]
    if {$own > $latest - 0.5 || $new_latest > $latest + 0.1
        || $new_latest - $new_earliest > max($spread_limit, $latest - $earliest)} {
        put_back $saved
        estimate_parasitics -placement
        lappend kept [lindex $saved 0]
        continue
    }
    incr removed
    puts [format "delay buffer %s out: latest %.1f ps, earliest %.1f ps" [lindex $saved 0] $new_latest $new_earliest]
    lassign [list $new_latest $new_pin $new_earliest] latest latest_pin earliest
}
puts [format "clk arrivals after taking out %d delay buffers: latest %.1f ps at %s, earliest %.1f ps" \
    $removed $latest [get_full_name $latest_pin] $earliest]
detailed_placement
estimate_parasitics -placement
report_clock_skew > $reports/4_1_tree.skew.rpt
report_stage 4_1_tree
global_connect
write_db $::env(LMQ_OUT)

