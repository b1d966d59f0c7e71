kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "coef_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[goal]]
figure = "bench_max_cycles_per_kilosample"
max = 1423

[[goal]]
figure = "bench_max_unit4_latency_cycles"
max = 32

[[goal]]
figure = "bench_max_mbist_cycles"
max = 19999

[[goal]]
figure = "die_area_um2"
max = 51470

[[goal]]
figure = "die_width_um"
max = 277.89

[[goal]]
figure = "die_height_um"
max = 185.23

[[goal]]
figure = "bench_max_hevc420_cycles_per_kilosample"
max = 1423
