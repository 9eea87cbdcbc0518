kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.5034

[[timing.clock]]
name = ["adc_clk*"]
modes = ["func"]
period_ns = 34.0136

[[timing.clock]]
name = ["dac_clk*"]
modes = ["func"]
period_ns = 34.0136

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 40.0

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [3.0, 14.0068]
against = "pin"
both_edges = true

[[timing.port]]
name = ["dac_data*"]
modes = ["func"]
output_ns = [-7.0, 7.0]
against = "pin"
both_edges = true

[[timing.port]]
name = ["host_rx*"]
modes = ["func"]
input_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = ["host_tx*"]
modes = ["func"]
output_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"
load_ff = 10000

[[goal]]
figure = "bench_kicks_per_bunch_clock"
min = 1.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 24.0

[[goal]]
figure = "bench_latency_spread_ns"
max = 0.0

# pad-limited outline: 44 pad sites on the west and east edges, 25 on the north
[[goal]]
figure = "die_area_um2"
max = 11441000
