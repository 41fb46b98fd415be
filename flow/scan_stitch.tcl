source [file dirname [info script]]/setup.tcl

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back through buffers and clock gates.
proc clock_root {net} {
    if {[dict exists $::roots $net]} {
        return [dict get $::roots $net]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set upstream [$driver findITerm $input]
            if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
                set root [clock_root [$upstream getNet]]
            }
        }
    }
    dict set ::roots $net $root
    return $root
}
set roots {}

# SYNCHRONIZERS
# A synchronizer's first stage is stitched straight into its own second stage, so its output feeds that flop
# and nothing else, and no chain ends on it.
set synchronizer_paths {}
set file [open $::env(LMQ_SYNCHRONIZERS)]
foreach line [split [read $file] "\n"] {
    if {[llength $line]} {
        lappend synchronizer_paths [lindex $line 0]
    }
}
close $file
if {![llength $synchronizer_paths]} {
    error "no synchronizers listed in $::env(LMQ_SYNCHRONIZERS)"
}

set flops {}
set second_stage {}
foreach inst [$block getInsts] {
    if {![string match $::env(SCAN_FLOP)_* [[$inst getMaster] getName]]} continue
    dict set flops [$inst getName] $inst
}
# The second stage is found by connection, because it often takes the name of the signal that it drives: the
# flop whose D input hangs on the first stage's output, directly or through one gate (the synchronizer's own
# reset gates it).
proc second_stage_of {first} {
    set found {}
    set nets [list [[$first findITerm QN] getNet]]
    foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![dict exists $::flops [$inst getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $::flops [[$iterm getInst] getName]]} {
                lappend found [[$iterm getInst] getName]
            }
        }
    }
    if {[llength $found] != 1} {
        error "synchronizer stage [$first getName] feeds [llength $found] flops, not one"
    }
    return [lindex $found 0]
}

set followers {}
dict for {name inst} $flops {
    foreach path $synchronizer_paths {
        if {[string first "$path." $name] == 0 && [regexp {first} [string range $name [string length $path] end]]} {
            set partner [second_stage_of $inst]
            dict set followers $name $partner
            dict set second_stage $partner $name
        }
    }
}
if {![dict size $followers]} {
    error "no synchronizer first stage found under [join $synchronizer_paths {, }]"
}

# ORDER BY CLOCK GATE AND PLACEMENT
# The flops behind one clock gate follow one another in a chain, because the tree clocks different gated branches
# up to 60 ps apart and every scan link between two branches then needs hold buffers. Gated groups and ungated flops
# are taken in a serpentine over horizontal bands of 8.64 um by their centre. Within a group each link goes to the
# nearest flop not yet taken. A synchronizer pair counts as one place, its first stage ahead.
set band [expr {round(8.64 * $dbu)}]
proc compare_places {a b} {
    set by_band [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$by_band != 0} {
        return $by_band
    }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
}

set groups {}
dict for {name inst} $flops {
    if {[dict exists $second_stage $name]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [clock_root $clock_net]
    if {$domain ni {clk reg_clk}} {
        error "flop $name is clocked from '$domain', neither clk nor reg_clk"
    }
    set group $name
    set driver [$clock_net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set group [$clock_net getName]
    }
    lassign [$inst getLocation] x y
    dict lappend groups [list $domain $group] [list $x $y $name]
}

set domains {clk {} reg_clk {}}
dict for {id members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set x [expr {int($sum_x / [llength $members])}]
    set row [expr {int($sum_y / [llength $members]) / $band}]
    dict lappend domains [lindex $id 0] [list $row [expr {$row % 2 ? -$x : $x}] $members]
}

proc serpentine {groups} {
    set order {}
    set last_x 0
    set last_y 0
    foreach group [lsort -command compare_places $groups] {
        set left [lindex $group 2]
        while {[llength $left]} {
            set best 0
            set best_distance -1
            set index 0
            foreach member $left {
                set distance [expr {abs([lindex $member 0] - $last_x) + abs([lindex $member 1] - $last_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $left $best] last_x last_y name
            set left [lreplace $left $best $best]
            lappend order $name
            if {[dict exists $::followers $name]} {
                lappend order [dict get $::followers $name]
            }
        }
    }
    return $order
}

set core_order [serpentine [dict get $domains clk]]
set register_order [serpentine [dict get $domains reg_clk]]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains {}
set run {}
set taken 0
foreach name $core_order {
    lappend run $name
    incr taken
    set wanted [expr {round(double([llength $core_order]) * ([llength $chains] + 1) / $core_chains)}]
    if {$taken >= $wanted && ![dict exists $followers $name] && [llength $chains] < $core_chains - 1} {
        lappend chains $run
        set run {}
    }
}
lappend chains $run $register_order

# STITCH
set report [open $reports/scan_chains.txt w]
set tie_nets {}
set chain 0
foreach run $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $run {
        set inst [dict get $flops $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lappend tie_nets [[$scan_out getNet] getName]
    $scan_out disconnect
    $scan_out connect $previous
    puts $report "chain $chain flops [llength $run] first [lindex $run 0] last [lindex $run end]"
    incr chain
}
close $report

# The RTL tied the scan outputs low. Remove a tie cell that now drives nothing. The nets go by name: sorted by
# their handles, which hold memory addresses, the order of removal and with it the database ids that later stages
# hand out changed from run to run, and closure runs 7 and 8 parted at the placement repair.
foreach name [lsort -unique $tie_nets] {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

global_connect
write_db $::env(LMQ_OUT)
