kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = "rx*_clk"
modes = ["func"]
period_ns = 1.20471
uncertainty_ns = [0.008, 0.03615]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.20471
uncertainty_ns = [0.008, 0.03615]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[goal]]
figure = "die_area_um2"
max = 11648
