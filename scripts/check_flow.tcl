set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

source flow/kit.tcl
source flow/timer.tcl
source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib [timer_libs $::env(CORNER)] {
    read_liberty $lib
}
read_liberty $macro_lib
read_db $::env(LMQ_IN)
set block [ord::get_db_block]

# CONSTRAINTS
# An object that matches nothing shows as an STA warning while the SDC is read, and check_setup lists
# unconstrained endpoints, unclocked registers, missing delays, loops and multiple clocks.
set mode $::env(LMQ_MODE)
sta::redirect_string_begin
set read_error [catch {read_sdc constraints/$mode.sdc} message]
check_setup -verbose
set text [sta::redirect_string_end]
if {$read_error} {
    fail "$mode.sdc does not read: $message"
}
foreach line [split $text "\n"] {
    if {[regexp {Warning|Error|WARNING|ERROR} $line]} {
        fail "$mode: $line"
    }
}
if {[llength [all_clocks]] != 2} {
    fail "$mode defines [llength [all_clocks]] clocks"
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
        || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
        fail "macro $name lies outside the outline"
    }
    lassign [$macro getLocation] x y
    set site_width [[lindex [$block getRows] 0] getSpacing]
    if {$x % $site_width || $y % 270} {
        fail "macro $name at ($x, $y) is off the site and row grid"
    }
    foreach other $macros {
        if {$other eq $macro} break
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
if {[llength $macros] != 18} {
    fail "[llength $macros] macros, not 18"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
    }
}

if {$failures} {
    puts "check_flow: $failures failures"
    exit 1
}
puts "check_flow: constraints, macros and supplies clean"
