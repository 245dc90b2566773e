include = "signoff/tex_bank.limits.toml"
design = "designs/tex_bank.json"

[files]
synth = "build/tex_bank/synth/tex_bank.v"
def = "build/tex_bank/final/tex_bank.def"
gds = "build/tex_bank/final/tex_bank.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tex_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan and first placement"
