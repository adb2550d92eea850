kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_2048x39 = 1.5
macro_mw.fakeregfile_128x64 = 0.5

# CLOCKS, FUNCTIONAL MODE

[[timing.clock]]
name = "clk_fast"
modes = ["func"]
period_ns = 0.6803
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.3605
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 2.7211
uncertainty_ns = [0.010, 0.080]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.0]

# CLOCKS, SCAN SHIFT

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.0]

# PORT BUDGETS

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 1.090]
output_ns = [0.0, 1.090]

[[timing.port]]
name = "fsync_*"
modes = ["func"]
input_ns = [0.0, 1.450]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# THROUGHPUT AND RING LATENCY

[[goal]]
figure = "bench_line_cycles"
max = 27

[[goal]]
figure = "bench_ingress_latency"
max = 3

[[goal]]
figure = "bench_pixel_latency"
max = 3

# OUTLINE AT RTL FREEZE
# Die 337.932 x 449.280 um, 4:3 tall, from 62% utilization of the frozen design's cells and macros.

[[goal]]
figure = "die_area_um2"
max = 151830

# POWER ON THE WORKLOAD
# Every macro clock runs only on the edges on which the macro is accessed (release 1.2).

[[goal]]
figure = "power_mw"
max = 65
