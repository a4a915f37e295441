# feed arbiter, flat on ASAP7: the specification's limits

kind = "block"
kit = "asap7"

# ceiling at twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeregfile_64x64 = 1.5, fakeram_256x64 = 2.5 }

# clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps

[[timing.clock]]
name = ["clk_core*"]
modes = ["func", "shift", "capture"]
period_ns = 0.853
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["clk_dec*"]
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_rxa*"]
modes = ["func", "shift", "capture"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.077]

[[timing.clock]]
name = ["clk_rxb*"]
modes = ["func", "shift", "capture"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.077]

[[timing.clock]]
name = ["hclk*"]
modes = ["func", "shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["tclk*"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets

[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["rxa_*"]
modes = ["func"]
input_ns = [0.0, 1.15]

[[timing.port]]
name = ["rxb_*"]
modes = ["func"]
input_ns = [0.0, 1.4]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.8]

# sustained line rate on both ports, nothing lost
[[goal]]
figure = "bench_ingress_gbps"
min = 49.9

[[goal]]
figure = "bench_lost_packets"
max = 0

# 48 clk_core plus 5 clk_dec cycles, and 16 plus 5
[[goal]]
figure = "bench_rebuild_latency_ns"
max = 45.944

# every delivered copy, so the worst over the runs that print it
[[goal]]
figure = "bench_max_passthrough_latency_ns"
max = 18.648

# outline at RTL freeze: the 3:2 bounding box that 52% starting utilization gives, 243.00 x 162.00 um
[[goal]]
figure = "die_area_um2"
max = 39366
