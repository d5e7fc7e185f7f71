kind = "block"
kit = "asap7"
cells = 98000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.6
macro_mw.fakeram7_256x32 = 1.8

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cor_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[goal]]
figure = "bench_round_cycles"
max = 780

[[goal]]
figure = "die_area_um2"
max = 28905
