include = "signoff/tex_bank_c0.limits.toml"
design = "designs/tex_bank_c0.json"
# C0, the cost-down derivative of B0 with one 256x256 SRAM per bank, in its own RTL tree,
# laid out by the same flow from its own constraints and settings in build/c0

[files]
synth = "build/c0/tex_bank/synth/tex_bank.v"
def = "build/c0/tex_bank/final/tex_bank.def"
gds = "build/c0/tex_bank/final/tex_bank.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb_c0/models/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tex_bank_c0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_bank_c0.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan and first placement"

# partition ports: every one is registered inside, and the top's register on the other side
# has the rest of the cycle (the specification's partition budget, 590 ps of C0's 909, as in B0)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the partition's own bench checks its ports where the top's bench cannot see them
[[extra_bench]]
top = "tex_bank_tb"
files = ["tb/partition/tex_bank_tb.sv"]
inc = ["rtl_c0/common"]
plusargs = ["+stepping=A1 +test=traffic +seed=1", "+stepping=A1 +test=traffic +seed=2"]

# the bank's own fill check, which the top's benches no longer reach
[[extra_bench]]
top = "tex_bank_fill_tb"
files = ["tb/fill/tex_bank_fill_tb.sv"]
inc = ["rtl_c0/common"]
plusargs = ["+stepping=A1 +test=free_entry +seed=1", "+stepping=A1 +test=unsent_entry +seed=2", "+stepping=A1 +test=duplicate_fill +seed=3",
  "+stepping=A1 +test=sent_entry +seed=4"]
