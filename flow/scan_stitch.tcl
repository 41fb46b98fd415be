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

# ORDER BY PLACEMENT
# Flops are taken in a serpentine over horizontal bands of 8.64 um, and the core clock's list is cut into equal
# runs. A synchronizer pair counts as one place, its first stage ahead.
set band [expr {round(8.64 * $dbu)}]
set domains {clk {} reg_clk {}}
dict for {name inst} $flops {
    if {[dict exists $second_stage $name]} continue
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $domain]} {
        error "flop $name is clocked from '$domain', neither clk nor reg_clk"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $domain [list $row $key $name]
}

proc serpentine {entries} {
    set order {}
    foreach entry [lsort -command compare_places $entries] {
        lappend order [lindex $entry 2]
        if {[dict exists $::followers [lindex $entry 2]]} {
            lappend order [dict get $::followers [lindex $entry 2]]
        }
    }
    return $order
}
proc compare_places {a b} {
    set by_band [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$by_band != 0} {
        return $by_band
    }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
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
    lappend tie_nets [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    puts $report "chain $chain flops [llength $run] first [lindex $run 0] last [lindex $run end]"
    incr chain
}
close $report

# The RTL tied the scan outputs low. Remove a tie cell that now drives nothing.
foreach net [lsort -unique $tie_nets] {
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
