set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional operation holds both scan controls low.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source $constraints/environment.tcl

# CORE PORTS ON CLK
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
source $constraints/core_ports.tcl

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                              scan_out[14]}]
set_input_delay {*}$outside 0 $core_scan_in
set_output_delay {*}$outside 0 $core_scan_out

# REGISTER PORT ON REG_CLK
set register_side [at_mean_arrival reg_clk]
source $constraints/register_port.tcl

set_input_delay {*}$register_side 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_side 0 [get_ports {scan_out[15]}]

# SCAN DATA
# Scan data does not move while scan_en is low, so in this mode its ports are bounded like the asynchronous inputs,
# by one core period from the pin.
set_max_delay -ignore_clock_latency 1250 -from [get_ports scan_in*]
# The chain outputs take the same bound to the pin.
set_max_delay -ignore_clock_latency 1250 -to [get_ports scan_out*]
# Static scan data has no hold relation to either clock.
set_false_path -hold -from [get_ports scan_in*]
# Nor has the chain output at the pin.
set_false_path -hold -to [get_ports scan_out*]

source $constraints/crossings.tcl
