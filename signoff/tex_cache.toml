include = "signoff/tex_cache.limits.toml"
design = "designs/tex_cache.json"

[files]
synth = "build/tex_cache/synth/tex_cache.v"
def = "build/tex_cache/final/tex_cache.def"
gds = "build/tex_cache/final/tex_cache.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tex_cache.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_cache.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan and first placement"

[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the partitions are hardened blocks, read by the views of their own finished layouts
[[macro]]
name = "tex_bank"
lef = "build/tex_bank/final/tex_bank.lef"
gds = "build/tex_bank/final/tex_bank.gds"
lib = { slow = "build/tex_bank/views/tex_bank_slow.lib", typical = "build/tex_bank/views/tex_bank_typical.lib", fast = "build/tex_bank/views/tex_bank_fast.lib" }

[[macro]]
name = "tex_coalescer"
lef = "build/tex_coalescer/final/tex_coalescer.lef"
gds = "build/tex_coalescer/final/tex_coalescer.gds"
lib = { slow = "build/tex_coalescer/views/tex_coalescer_slow.lib", typical = "build/tex_coalescer/views/tex_coalescer_typical.lib", fast = "build/tex_coalescer/views/tex_coalescer_fast.lib" }
