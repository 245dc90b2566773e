include = "signoff/tex_coalescer.limits.toml"
design = "designs/tex_coalescer_a1.json"

# A1 is a metal-only change on the routed A0 coalescer, proved against the patched RTL
[files]
synth = "build/tex_coalescer_a1/synth/tex_coalescer.v"
def = "build/tex_coalescer_a1/final/tex_coalescer.def"
gds = "build/tex_coalescer_a1/final/tex_coalescer.gds"

[frozen]
start = "build/tex_coalescer/final/tex_coalescer.def"
keep = ["placement", "base_layers", "pins", "outline"]
except = ["spare_*_flop"]
reason = "A1 rewires spare cells of the A0 coalescer in metal, with every cell, pin and the outline where A0 has them; the spare flop that becomes clear_q takes that register's name, so placement counts it as removed and added, and base_layers shows the same cell in the same place"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tex_coalescer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_coalescer.shift.sdc"]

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

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the flag's own nets, the clear path with its hold buffers and the spare groups' tie nets
[[goal]]
figure = "nets_rerouted"
max = 30

# the partition's own bench checks its ports where the top's bench cannot see them
[[extra_bench]]
top = "tex_coalescer_tb"
files = ["tb/partition/tex_coalescer_tb.sv"]
inc = ["rtl/common"]
plusargs = ["+stepping=A1 +test=traffic +seed=1", "+stepping=A1 +test=traffic +seed=2"]
