source [file dirname [info script]]/final_timer.tcl

# SDC OF THE MODE
# Written at the slow corner, whose mean clock arrival names the reference registers of the port budgets.
if {[info exists ::env(LMQ_SDC)]} {
    write_sdc -no_timestamp $::env(LMQ_SDC)
}

# TIMING MODEL
# The model writer sets the port budgets, loads and derates aside and takes every input from an ideal edge.
if {[info exists ::env(LMQ_LIB)]} {
    if {![info exists ::env(LMQ_NO_DRIVERS)]} {
        error "a timing model must be written without the SDC's outside drivers (LMQ_NO_DRIVERS)"
    }
    set_input_transition 0 [all_inputs]
    write_timing_model -library_name lmq_${mode}_$corner_tag -cell_name lmq $::env(LMQ_LIB)
}
