# Dungannon-CSVP tokenizer partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 3.0

# Outline fixed at RTL freeze, 52% utilization
[[goal]]
figure = "die_area_um2"
max = 9301
