# Sanderling-AEC sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 105,000 cells; this is a ceiling at twice that
cells = 210000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: the first entry that matches a clock and mode binds

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Ports: the first entry that matches a port and mode binds

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 8.8]
output_ns = [0.0, 8.8]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_max_hop_cycles"
max = 9000

[[goal]]
figure = "bench_min_latency_samples"
min = 72

[[goal]]
figure = "bench_max_latency_samples"
max = 72

# Outline, fixed at RTL freeze from 62 % starting utilization:
# 3,208.6 um x 2,011.165 um = 6,453,024 um2 (under the 7 mm2 ceiling)

[[goal]]
figure = "die_area_um2"
max = 6453100
