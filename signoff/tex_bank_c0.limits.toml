# C0: the cost-down derivative of B0, with one 256x256 SRAM per bank in place of four 64x256.
# Function, cycle and port budgets are B0's. The 3% static IR budget per rail is split
# 1.8% to the top and 1.2% to each partition. Each 256x256 counts at 26.4 mW at 1.1 GHz,
# as the four 64x256 arrays it replaces, since its view charges a 64x256's energy per edge.
# The bank's outline is at most 11,000 um2; the utilization rule sets it.
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x256 = 26.4

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 11000
