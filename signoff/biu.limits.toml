# Nederland-BIU specification limits

kind = "block"
kit = "asap7"

# planned size, as a ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeregfile_32x46 = 0.9

[routing]
top_layer = "M7"

# main clock, 933 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0718
uncertainty_ns = [0.010, 0.0322]

# fabric clock, 250 MHz
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# LSU store, barrier and completion channels
[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# AXI4 write channels
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]

# AHB-Lite register port
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput
[[goal]]
figure = "bench_accept_rate_pct"
min = 100

[[goal]]
figure = "bench_drain_cycles_per_line"
max = 2.0

# latency without contention
[[goal]]
figure = "bench_nre_first_w_cycles"
max = 7

[[goal]]
figure = "bench_dsb_complete_cycles"
max = 4

# outline at RTL freeze: 50% starting utilization of the frozen netlist,
# spare cells included, within one point
[[goal]]
figure = "die_area_um2"
min = 23880
max = 24860
