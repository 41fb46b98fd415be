kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.5               # per rail, at the slow corner

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# No macro power is added: the kit's view of fakeregfile_32x46 already draws about 4.4 mW a macro at the
# workload's clock, above the 2.5 mW that the IR target takes, and the command adds any figure given here to it.

[timing]
max_delay_ns = 1.25             # crossings and asynchronous inputs: one core clock period

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS, FUNCTIONAL MODE

[[timing.port]]
name = "ld_*"                   # load lookup, left edge
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "st_*"                   # store commit, left edge
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "fwd_*"                  # forwarded data, left edge
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "l1_*"                   # L1 hit and data, notch edges
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["wake_*", "wb_*"]       # wakeup vector and writeback, top edge
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["miss_*", "drain_*"]    # miss request and store drain, bottom edge
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name = "fill_*"                 # fill return, bottom edge
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]   # register port, on reg_clk
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# PORT BUDGETS, SCAN SHIFT

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS, EVERY MODE

[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND LATENCY, FROM THE WORKLOAD RUN

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_commits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_fill_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_forward_latency_cycles"
max = 5

# OUTLINE, FIXED AT RTL FREEZE

[[goal]]
figure = "die_area_um2"         # bounding box of the L outline, 205.20 x 128.52 um
max = 26372.4
