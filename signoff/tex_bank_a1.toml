include = "signoff/tex_bank.limits.toml"
design = "designs/tex_bank_a1.json"

# A1 is a metal-only change on the routed A0 bank, proved against the patched RTL
[files]
synth = "build/tex_bank_a1/synth/tex_bank.v"
def = "build/tex_bank_a1/final/tex_bank.def"
gds = "build/tex_bank_a1/final/tex_bank.gds"

[frozen]
start = "build/tex_bank/final/tex_bank.def"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "A1 rewires spare cells of the A0 bank in metal, with every cell, pin and the outline where A0 has them"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tex_bank_a1.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_bank_a1.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan and first placement"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the partition's own bench checks its ports where the top's bench cannot see them

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the term's own nets, the spare group's tie net and the pop cell's old input; no other wire
[[goal]]
figure = "nets_rerouted"
max = 10

# the partition's own bench checks its ports where the top's bench cannot see them
[[extra_bench]]
top = "tex_bank_tb"
files = ["tb/partition/tex_bank_tb.sv"]
inc = ["rtl/common"]
plusargs = ["+stepping=A1 +test=traffic +seed=1", "+stepping=A1 +test=traffic +seed=2"]

# the bank's own fill check, which the top's benches no longer reach
[[extra_bench]]
top = "tex_bank_fill_tb"
files = ["tb/fill/tex_bank_fill_tb.sv"]
inc = ["rtl/common"]
plusargs = ["+stepping=A1 +test=free_entry +seed=1", "+stepping=A1 +test=unsent_entry +seed=2", "+stepping=A1 +test=duplicate_fill +seed=3",
  "+stepping=A1 +test=sent_entry +seed=4"]
