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

# BLOCK FIGURES OF THE MODEL'S ARCS
# write_timing_model drops every set_timing_derate while it writes, so its arcs carry no OCV. The block's own figure
# of each arc is timed here with the derates and the outside drivers back in force, as sign-off times it, and
# scripts/model_ocv.py raises the written arcs to these figures.
if {[info exists ::env(LMQ_ARCS)]} {
    if {![info exists ::env(LMQ_LIB)]} {
        error "the block's figures are taken for the arcs of a model written in the same session (LMQ_LIB)"
    }
    foreach call $outside_drivers {
        sdc_set_driving_cell {*}$call
    }
    # The SPEF is read again whenever the port loads have changed, here because the writer set them aside. OpenSTA
    # keeps a port net's reduced parasitics with the load they were reduced at, so set_load alone leaves the driver
    # timed at the old load.
    read_spef $::env(LMQ_SPEF)
    set figures [open $::env(LMQ_ARCS).new w]
    puts $figures "port\tcheck\tclock\ttransition\tload_fF\tload_from\tblock_ps"

    # Input checks
    # Counted as the writer counts them: data delay from the pin, less the capture clock latency, plus the library
    # check for setup, and the other way round for hold.
    foreach port [all_inputs -no_clocks] {
        foreach transition {rise fall} {
            foreach {check side} {setup max hold min} {
                set worst {}
                foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 100000 \
                                 -endpoint_path_count 1] {
                    if {[$end target_clk] eq "NULL"} continue
                    set clock [get_name [$end target_clk]]
                    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                    set latency [$end target_clk_delay]
                    set figure [expr {$check eq "setup" ? $data - $latency + [$end margin]
                                      : $latency + [$end margin] - $data}]
                    if {![dict exists $worst $clock] || $figure > [dict get $worst $clock]} {
                        dict set worst $clock $figure
                    }
                }
                dict for {clock figure} $worst {
                    puts $figures [join [list [get_full_name $port] $check $clock $transition - - \
                                             [format %.5f [expr {$figure * 1e12}]]] \t]
                }
            }
        }
    }

    # Clock to output
    # The arrival at the pin from the clock's edge at the clock pin, at the SDC's load and then at each load of the
    # written tables.
    set file [open $::env(LMQ_LIB)]
    set loads {}
    foreach {line index} [regexp -all -inline {index_1\("([^"]*)"\)} [read $file]] {
        foreach load [split $index ,] {
            lappend loads [string trim $load]
        }
    }
    close $file
    if {![llength $loads]} {
        error "the written model has no load index"
    }
    set sdc_loads {}
    foreach port [all_outputs] {
        dict set sdc_loads [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    }
    foreach load [concat sdc [lsort -real -unique $loads]] {
        if {$load ne "sdc"} {
            set_load -pin_load $load [all_outputs]
            read_spef $::env(LMQ_SPEF)
        }
        foreach clock [all_clocks] {
            foreach transition {rise fall} {
                set worst {}
                foreach end [find_timing_paths -from $clock -${transition}_to [all_outputs] -path_delay max \
                                 -group_path_count 100000 -endpoint_path_count 10] {
                    set port [get_full_name [$end pin]]
                    set arrival [[$end path] arrival]
                    if {![dict exists $worst $port] || $arrival > [dict get $worst $port]} {
                        dict set worst $port $arrival
                    }
                }
                dict for {port arrival} $worst {
                    set at [expr {$load eq "sdc" ? [format %.5f [dict get $sdc_loads $port]] : $load}]
                    puts $figures [join [list $port output [get_name $clock] $transition $at \
                                             [expr {$load eq "sdc" ? "sdc" : "table"}] \
                                             [format %.5f [expr {$arrival * 1e12}]]] \t]
                }
            }
        }
    }
    close $figures
    file rename -force $::env(LMQ_ARCS).new $::env(LMQ_ARCS)
}
