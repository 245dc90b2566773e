include = "signoff/tex_cache_c0.limits.toml"
design = "designs/tex_cache_c0.json"
# C0, the cost-down derivative of B0 with one 256x256 SRAM per bank, in its own RTL tree,
# laid out by the same flow from its own constraints and settings in build/c0

# The constraint audit of the 909 ps tops (sdc, exceptions, clocks, constrained) took 57
# minutes on C0's top and ran past the 60-minute limit on B0's while other runs shared the
# machine, so every time-out of this level is tripled.
patience = 3

[files]
synth = "build/c0/tex_cache/synth/tex_cache.v"
def = "build/c0/tex_cache/final/tex_cache.def"
gds = "build/c0/tex_cache/final/tex_cache.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb_c0/models/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tex_cache_c0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_cache_c0.shift.sdc"]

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

# Every scan output of the finished layout leaves through an AND with scan_en, so it is
# constant in the functional mode, but before layout the partitions drive chains 0 to 19
# straight to their ports, and those outputs keep the delay that places them on core_clk.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the partitions are hardened blocks, read by the views of their own finished layouts
[[macro]]
name = "tex_bank"
lef = "build/c0/tex_bank/final/tex_bank.lef"
gds = "build/c0/tex_bank/final/tex_bank.gds"
lib = { slow = "build/c0/tex_bank/views/tex_bank_slow.lib", typical = "build/c0/tex_bank/views/tex_bank_typical.lib", fast = "build/c0/tex_bank/views/tex_bank_fast.lib" }

[[macro]]
name = "tex_coalescer"
lef = "build/c0/tex_coalescer/final/tex_coalescer.lef"
gds = "build/c0/tex_coalescer/final/tex_coalescer.gds"
lib = { slow = "build/c0/tex_coalescer/views/tex_coalescer_slow.lib", typical = "build/c0/tex_coalescer/views/tex_coalescer_typical.lib", fast = "build/c0/tex_coalescer/views/tex_coalescer_fast.lib" }

# clock-domain crossings of the register ring (the specification's crossing table)
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_ack_toggle", "u_ring_node.ring_req_toggle"]
reason = "request and acknowledge toggles of the ring handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_rdata"]
to = ["u_ring_node.hold_data_q"]
reason = "read data held by the core side from its acknowledge toggle until the ring side has taken it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_data_q", "u_ring_node.hold_write_q", "u_ring_node.hold_addr_q"]
reason = "write, offset and write data held by the ring side from its request toggle until the core side answers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q", "u_ring_node.u_core_reset_view.stage1_q"]
reason = "core reset into its own synchronizer and into the ring side's view of it"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["core_rst_dist_q"]
reason = "the scan bypass of the core reset synchronizer, which scan_mode holds on the synchronizer's output in func; synthesis built the bypass multiplexer as one OA222 with the redundant term (core_rst_n | stage2_q), so core_rst_n meets the distribution register's input but cannot change it while scan_mode is 0 (runs/l2_fill_check.rst)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1_q", "u_ring_reset_sync.stage2_q", "u_registers.u_ring_reset_view.stage1_q"]
reason = "ring reset into its own synchronizer and into the core side's view of it"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan data, which moves only in shift with scan_en high and each chain on one clock; the chains are flushed by the scan shift check"

# fills for ids that are not outstanding at the port, where the bank would take them
[[extra_bench]]
top = "tex_cache_fill_tb"
files = ["tb/fill/tex_cache_fill_tb.sv"]
inc = ["rtl_c0/common"]
plusargs = ["+stepping=A1 +test=stale_fill +seed=1", "+stepping=A1 +test=stale_fill +seed=2", "+stepping=A1 +test=first_cycle_fill +seed=3",
  "+stepping=A1 +test=unrequested_fill +seed=4", "+stepping=A1 +test=fill_after_reset +seed=5"]
