# Causeway-TNR limits from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; twice that is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_fanout = 24
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.15]

# scan shift clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.15]

# west edge
[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "mv_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.4]

# east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.4]

# register port on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 3.0
fakeregfile_128x64 = 2.0
fakeram7_64x28 = 0.5

# stripe samples per 1000 cycles at two lanes
[[goal]]
figure = "bench_samples_per_kcycle"
min = 500

[[goal]]
figure = "bench_latency_rows"
max = 16

# outline set at RTL freeze by the 54% starting utilization: die 213.84 x 142.56 um
[[goal]]
figure = "die_area_um2"
max = 30486
