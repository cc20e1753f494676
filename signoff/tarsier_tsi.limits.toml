# tarsier_tsi: the specification's limits

kind = "block"
kit = "asap7"

# ceiling: twice the planned 52,000 cells
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
mode = "func25"
corner = "SS"
macro_mw = { fakeram_256x128 = 4.0 }

# clocks

[[timing.clock]]
name = ["ref25"]
modes = ["func25", "func10", "shift"]
period_ns = 0.853333
uncertainty_ns = [0.010, 0.0256]

[[timing.clock]]
name = ["ref10"]
modes = ["func25", "func10", "shift"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = ["core"]
modes = ["func25"]
period_ns = 0.853333
uncertainty_ns = [0.010, 0.0256]
optional = true

[[timing.clock]]
name = ["core"]
modes = ["func10"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]
optional = true

[[timing.clock]]
name = ["hclk"]
modes = ["func25", "func10", "shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets, counted from the mean clock arrival at the port registers

[[timing.port]]
name = ["ing*"]
modes = ["func25", "func10"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["agg*"]
modes = ["func25", "func10"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func25", "func10"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads of every port

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# testbench figures

[[goal]]
figure = "bench_latency_cycles"
max = 20

[[goal]]
figure = "bench_line_rate_pct"
min = 100

[[goal]]
figure = "bench_switch_time_error_ps"
max = 2000

# outline frozen at RTL freeze: core 203.472 x 285.120 um from 52% starting utilization
# (18,925.1 um2 of cells after scan replacement and 11,235.8 um2 of SRAMs), height 1.4 times width,
# 2.16 um die margin, die 207.792 x 289.440 um
[[goal]]
figure = "die_area_um2"
min = 59850
max = 60450
