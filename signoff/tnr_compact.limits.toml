# Causeway-TNR compact derivative: the power-recovered grade 1200 with the table lock, in a smaller outline

kind = "block"
kit = "asap7"

# planned size is about 54,300 cells (the power-recovered grade's 54,019 with the table lock's 54,282); twice that is the ceiling
cells = 108600

[limits]
ir_drop_pct = 3

[timing]
max_fanout = 24
max_delay_ns = 0.833

# functional clocks: clk at 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# west edge: 40% of the clk period outside, 50% on the reference stream
[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = "mv_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.333]

# east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.333]

# register port on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at 1.2 GHz: the 1.0 GHz figures scaled with the clock
[power.macro_mw]
fakeram_256x128 = 4.8
fakeram_256x64 = 3.6
fakeregfile_128x64 = 2.4
fakeram7_64x28 = 0.6

# stripe samples per 1000 cycles at two lanes
[[goal]]
figure = "bench_samples_per_kcycle"
min = 500

[[goal]]
figure = "bench_latency_rows"
max = 16

# a fifth less than release 1.0's outline of 213.84 x 142.56 um (30,485 um2)
[[goal]]
figure = "die_area_um2"
max = 24388

# samples a second at 1.2 GHz; two instances carry 3840x2160 4:2:2 at 60 fps, 528.8 M each
[[goal]]
figure = "bench_msamples_per_s"
value = "bench_samples_per_kcycle * 1.2"
min = 528.8

# power at TT on the sustained workload; two instances share the noise reducer's 160 mW
[[goal]]
figure = "power_mw"
max = 80
