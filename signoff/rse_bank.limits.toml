# Centralia-RSE store bank partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 2000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x34 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
