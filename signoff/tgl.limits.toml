kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeregfile_64x64 = 0.6
macro_mw.fakeregfile_32x46 = 0.6

# Clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# West edge
[[timing.port]]
name = "enq_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "stat_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# East edge
[[timing.port]]
name = "launch_*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.812]

[[timing.port]]
name = "credit_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.812]

[[timing.port]]
name = "comp_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.812]
output_ns = [0.0, 0.812]

# South edge, half the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "bist_done"
modes = ["bist", "shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "bist_fail*"
modes = ["bist", "shift"]
output_ns = [0.0, 5.0]

# Throughput, wake-up latency and memory test length
[[goal]]
figure = "bench_launch_rate_pct"
min = 100

[[goal]]
figure = "bench_decrement_rate_pct"
min = 100

[[goal]]
figure = "bench_wake_latency_cycles"
max = 10

[[goal]]
figure = "bench_bist_cycles"
max = 19999

# Outline at 52% starting utilization: (scan-inserted netlist 9,526 um2 + macros 12,581 um2) / 0.52
# = 42,513 um2 of core, 1.6:1 with a 2.16 um margin, so a die of about 266.4 x 166.5 um
[[goal]]
figure = "die_area_um2"
min = 43900
max = 44800

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
