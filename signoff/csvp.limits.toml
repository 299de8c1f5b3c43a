# Dungannon-CSVP top level: the specification's limits

kind = "block"
kit = "asap7"
# Ceiling at twice the top's own estimate, 55,000 cells after trial synthesis
cells = 110000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "in_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "in_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Input stream from the decompressor
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Column streams to the column encoder
[[timing.port]]
name = ["m_axis_col*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Record status to the engine controller
[[timing.port]]
name = ["m_axis_status_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
load_ff = 16.0

# Scan from the tester
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_chunk_rate_pct"
min = 99.9

# Outline fixed at RTL freeze: 433.296 by 214.11 um
[[goal]]
figure = "die_area_um2"
max = 92774
