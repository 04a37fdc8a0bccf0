# Aabenraa-ALU top level: limits from the requirements

kind = "block"
kit = "asap7"

# Twice the planned 19,000 top-level instances
cells = 38000

# Drops of the two levels add up. 3% at 1.25 times the peak workload is 2.4% at
# the peak workload, shared as 1.8% for the top and 0.6% for each tile.
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each instruction SRAM counts 2.5 mW while it reads every cycle
[power]
macro_mw.fakeram7_64x256 = 2.5

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Header in, west edge
[[timing.port]]
name = ["hdr_in_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.330]

# Match results, west edge
[[timing.port]]
name = ["match_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.415]

# Header out, east edge
[[timing.port]]
name = ["hdr_out_*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.375]

# AXI4-Lite channels, south edge, against axi_clk. axi_rst_n is a reset, not
# a channel signal: the plan lists it with the clocks and resets, without a budget
[[timing.port]]
name = ["axi_aw*", "axi_w*", "axi_b*", "axi_ar*", "axi_rvalid", "axi_rready", "axi_rdata*", "axi_rresp*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

# Reset pins in capture, where scan_mode bypasses the synchronizers: each
# against its own clock, as the integration notes state (Clocks and resets);
# asynchronous in func and mbist
[[timing.port]]
name = ["rst_n", "axi_rst_n"]
modes = ["capture"]
input_ns = [0.0, 0.060]

# Memory BIST pins, south edge, against axi_clk
[[timing.port]]
name = ["mbist_*"]
modes = ["mbist"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

# Every port during scan shift, against the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

# Drivers and loads of the neighbouring stages and the chip
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from the sustained workload run of the testbench
[[goal]]
figure = "bench_headers_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 9
