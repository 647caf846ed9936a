kind = "block"
kit = "asap7"
cells = 52000

[timing]
max_slew_ns = 0.100

[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.033]

[[timing.clock]]
name = "dsp_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.120]

[limits]
ir_drop_pct = 0.4

[power]
macro_mw.fakeram7_128x64 = 2.22
macro_mw.fakeram_256x64 = 2.22

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 10330
