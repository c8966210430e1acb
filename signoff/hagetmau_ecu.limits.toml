kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_128x64 = 1.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "rd_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pad_*"
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "key_*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "line_*"
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist", "shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["core_rst_n", "ring_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_line_cycles"
max = 2.0

[[goal]]
figure = "bench_clean_latency_cycles"
max = 9

[[goal]]
figure = "corrected_line_rate"
value = "bench_corrected_line_cycles * bench_trial_engines / 64"
max = 1.0

[[goal]]
figure = "die_area_um2"
max = 33660
