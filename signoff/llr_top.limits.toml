kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = "lane*_rx_clk"
modes = ["func"]
period_ns = 1.20471
uncertainty_ns = [0.008, 0.03615]

[[timing.clock]]
name = "plane*_tx_clk"
modes = ["func"]
period_ns = 1.20471
uncertainty_ns = [0.008, 0.03615]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.port]]
name = "lane*_rx_data"
modes = ["func"]
input_ns = [0.06, 0.52]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lane*_tx_data"
modes = ["func"]
output_ns = [-0.04, 0.48]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_release_interval"
max = 1.3

[[goal]]
figure = "die_area_um2"
max = 106800
