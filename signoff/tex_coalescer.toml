include = "signoff/tex_coalescer.limits.toml"
design = "designs/tex_coalescer.json"

[files]
synth = "build/tex_coalescer/synth/tex_coalescer.v"
def = "build/tex_coalescer/final/tex_coalescer.def"
gds = "build/tex_coalescer/final/tex_coalescer.gds"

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
