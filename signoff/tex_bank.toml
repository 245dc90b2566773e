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

# partition ports: every one is registered inside, and the top's register on the other side
# has the rest of the cycle (the specification's partition budget)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the partition's own bench checks its ports where the top's bench cannot see them
[[extra_bench]]
top = "tex_bank_tb"
files = ["tb/partition/tex_bank_tb.sv"]
inc = ["rtl/common"]
plusargs = ["+test=traffic +seed=1", "+test=traffic +seed=2"]

# the bank's own fill check, which the top's benches no longer reach
[[extra_bench]]
top = "tex_bank_fill_tb"
files = ["tb/fill/tex_bank_fill_tb.sv"]
inc = ["rtl/common"]
plusargs = ["+test=free_entry +seed=1", "+test=unsent_entry +seed=2", "+test=duplicate_fill +seed=3",
  "+test=sent_entry +seed=4"]
