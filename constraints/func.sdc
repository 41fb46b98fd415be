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

# Scan data is idle while scan_en is low. Half a core period outside keeps the 15 core chains timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                              scan_out[14]}]
set_input_delay {*}$outside -max 625 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 625 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# REGISTER PORT ON REG_CLK
set register_side [at_mean_arrival reg_clk]
source $constraints/register_port.tcl

# The last chain runs on reg_clk and takes the register port's budget.
set_input_delay {*}$register_side -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_side -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[15]}]

source $constraints/crossings.tcl
