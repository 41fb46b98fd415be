# CLOCK CROSSINGS
# The register port's request/acknowledge handshake and its held data are the only paths between the clocks.
# Bound them by one core period so the held data settles before the synchronized request is seen.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and the core's read data return through the same handshake, under the same bound.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation in this direction either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# Each reset pin counts from its own domain's clock, so check_setup sees it constrained. The bound below governs it.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$register_side 0 [get_ports reg_rst_n]
# Both resets are asynchronous at the pins and enter through two-flop synchronizers, so they take the crossing bound.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n reg_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
