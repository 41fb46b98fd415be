source [file dirname [file normalize [info script]]]/../flow/final_timer.tcl

# PORTS COMPARED
# Port, check and clock. An input's figure is its setup or hold to the clock's edge at the clock pin, taken as the
# timing model takes it: data delay from the pin, less the capture clock latency, plus the library check (hold the
# other way round). An output's figure is its clock-to-output arrival.
set rows {
    ld_valid      setup  clk
    ld_valid      hold   clk
    rst_n         setup  clk
    reg_req       setup  reg_clk
    reg_req       hold   reg_clk
    fwd_valid     output clk
    drain_data[0] output clk
    reg_ack       output reg_clk
}

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}
foreach clock [all_clocks] {
    if {[lindex [$clock waveform] 0] != 0} {
        error "clock [get_name $clock] does not rise at 0, and the output figures assume it does"
    }
}

set report $::env(LMQ_REPORT)
set figures [open $::env(LMQ_FIGURES) w]
puts $figures "corner\tport\tcheck\tclock\tblock_ps\tpath_ps\tpin"
file delete $report
foreach {port check clock} $rows {
    set best ""
    if {$check eq "output"} {
        set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 10]
    } else {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1]
    }
    foreach end $ends {
        if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} continue
        if {$check eq "output"} {
            set figure [$end data_arrival_time]
            set path $figure
        } else {
            set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            set latency [$end target_clk_delay]
            set figure [expr {$check eq "setup" ? $data - $latency + [$end margin] : $latency + [$end margin] - $data}]
            set path [expr {$data + $latency}]
        }
        if {$best eq "" || $figure > [lindex $best 0]} {
            set best [list $figure $path [$end pin]]
        }
    }
    if {$best eq ""} {
        error "no $check path of $port to $clock"
    }
    lassign $best figure path pin
    puts $figures "$corner_tag\t$port\t$check\t$clock\t[ps $figure]\t[ps $path]\t[get_full_name $pin]"
    puts "$corner_tag $port $check $clock [ps $figure] ps at [get_full_name $pin]"
    if {$check eq "output"} {
        report_checks -to [get_ports $port] -path_delay max -digits 2 >> $report
    } else {
        report_checks -from [get_ports $port] -to $pin -path_delay $side -digits 2 >> $report
    }
}
close $figures
