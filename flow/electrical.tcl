source [file dirname [info script]]/final_timer.tcl

# ELECTRICAL LIMITS
# LMQ_MAX_SLEW_PS tightens the slew limit over the whole design, to see the stage fail.
if {[info exists ::env(LMQ_MAX_SLEW_PS)]} {
    set_max_transition $::env(LMQ_MAX_SLEW_PS) [current_design]
}
# Liberty's and the SDC's slew, capacitance and fanout limits at one corner and mode, on the extracted wires. A pin
# over a limit stops the build here, because the next stage would hand the violation on.
# The timer's fanout count crashes in this session, so fanout is counted from the report.
set counts [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
set slew_margin [expr {100.0 * [sta::max_slew_check_slack_limit]}]
set capacitance_margin [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]
puts [format "electrical %s %s: worst slew %.1f%% and worst capacitance %.1f%% under their limits" \
    $corner_tag $mode $slew_margin $capacitance_margin]

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set report [sta::redirect_string_end]
set pins {}
set section ""
dict set counts fanout 0
foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line - section]} continue
    if {[string match *VIOLATED* $line]} {
        lappend pins [lindex $line 0]
        if {$section eq "fanout"} {
            dict incr counts fanout
        }
    }
}
set total [expr {[dict get $counts slew] + [dict get $counts capacitance] + [dict get $counts fanout]}]
if {$total} {
    puts $report
    error [format "electrical %s %s: %d slew, %d capacitance and %d fanout violations, at %s" $corner_tag $mode \
        [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout] [lrange $pins 0 19]]
}
if {[llength $pins]} {
    error "electrical $corner_tag $mode: the report names pins over a limit that the counts miss: [lrange $pins 0 19]"
}
