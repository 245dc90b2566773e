# C0: the cost-down derivative of B0, with one 256x256 SRAM per bank in place of four 64x256.
# The coalescer is B0's netlist, laid out again for C0's smaller box. Cycle and budgets are B0's,
# and the 3% static IR budget per rail is split 1.8% to the top and 1.2% to each partition.
# Its outline is at most 8,000 um2; the utilization rule sets it.
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
max = 8000
