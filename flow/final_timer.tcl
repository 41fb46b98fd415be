set flow [file dirname [file normalize [info script]]]
set root [file dirname $flow]
source $flow/kit.tcl
source $flow/timer.tcl
source $platform/liberty_suppressions.tcl

# VIEWS AND DESIGN
# One corner per session, as sign-off times the block, so that no corner takes another's arrival.
set corner $::env(CORNER)
set corner_tag [dict get {WC SS TC TT BC FF} $corner]
foreach lib [timer_libs $corner] {
    read_liberty $lib
}
read_liberty $macro_lib
read_db $::env(LMQ_IN)
read_spef $::env(LMQ_SPEF)

# CONSTRAINTS
# The mode's SDC as sign-off reads it: the scan controls stay held by its case analysis, the port budgets count from
# the registers' mean clock arrival on the extracted tree, and every clock is propagated.
set mode $::env(LMQ_MODE)
if {[info exists ::env(LMQ_NO_DRIVERS)]} {
    # set_input_transition does not override a driving cell, so the SDC's outside drivers are set aside as it is
    # read. A timing model taken with them would carry their delay and slew in every arc.
    rename set_driving_cell sdc_set_driving_cell
    set outside_drivers {}
    proc set_driving_cell {args} {
        lappend ::outside_drivers $args
    }
}
set clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
