kind = "block"
kit = "asap7"
cells = 28000

[timing]
# every pin keeps the A0 limit, because the frozen clock trunk stays at its A0 transition;
# the 75 ps limit of B0 holds data pins, as a data-path limit on every clock in the SDC
max_slew_ns = 0.100
max_delay_ns = 1.111

[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

[[timing.port]]
name = "sym*"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "dec*"
modes = ["func"]
output_ns = [0.0, 0.555]
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "lpi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_latency_cycles"
max = 13

[[goal]]
figure = "bench_symbols_per_kcycle"
min = 1000

[[goal]]
figure = "die_area_um2"
max = 115000
