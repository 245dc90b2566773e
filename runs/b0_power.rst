B0 power recovery
=================

Sign-off's ``power_mw`` of ``tex_cache_b0`` is the average power over the testbench's whole
``workload`` run (``+stepping=A1 +test=workload +seed=1``, 909 ps, typical corner), with
each partition's figure taken from its own run on ``u_bank0`` and ``u_coalescer`` of the same
bench. Release 1.2 measured 214.6 mW over a ``workload_ns`` of 3,347.077 ns. The
specification's goal for B0 is at most 193.1 mW.

Breakdown of release 1.2
------------------------

The figures below are sign-off's, from the release run of d20477a. The B0 layout that the
current flow builds from that commit is the same, byte for byte, in its synthesized
netlists and final DEFs. ``scripts/power_breakdown.py`` reads the reports and the per-instance
tables of the three B0 levels:

================  ======  ========  =========  =======  =====  ==========  =============  ======
Level (mW)        Power   Internal  Switching  Leakage  Clock  Sequential  Combinational  Macro
================  ======  ========  =========  =======  =====  ==========  =============  ======
tex_bank_b0       43.93   14.76     2.22       0.55     1.54   1.94        1.64           38.81
tex_coalescer_b0  8.04    5.01      2.98       0.05     1.98   3.96        2.09           0.00
tex_cache_b0      214.65  13.04     17.73      0.11     4.19   6.37        20.30          183.77
================  ======  ========  =========  =======  =====  ==========  =============  ======

The block's 214.6 mW splits into the four banks (175.7 mW), the coalescer (8.0 mW) and the
top's own cells (30.9 mW). Inside a bank the SRAMs take 38.8 mW. Of that, 26.4 mW is the
6.6 mW that sign-off counts for each SRAM, and 12.4 mW is what the SRAM's timing view
charges:

===================  ========  =========  =======  ======  =======  =====
SRAM of u_bank0      Internal  Switching  Leakage  View    Counted  Total
===================  ========  =========  =======  ======  =======  =====
u_data.u_way0.u_ram  2.961     0.028      0.129    3.118   6.6      9.718
u_data.u_way1.u_ram  2.961     0.028      0.129    3.118   6.6      9.718
u_data.u_way2.u_ram  2.956     0.000      0.129    3.085   6.6      9.685
u_data.u_way3.u_ram  2.956     0.000      0.129    3.085   6.6      9.685
===================  ========  =========  =======  ======  =======  =====

The view charges 1.345 pJ on each clock edge and 0.013 pJ on each toggle of an input pin,
and nothing for a read or a write. Ways 2 and 3 are never accessed in this run, yet their
internal power is 2.956 mW, which is the clock pin alone (2.69 pJ a cycle over the run's
3,678 cycles). The data pins add 5 uW to ways 0 and 1. The clock pins of the 16 SRAMs thus
cost 47.3 mW, 22% of the block, for nothing but the clock.

The rest of a bank is 5.1 mW: its clock tree 1.4 mW, the tag loop 0.7 mW (register clock
pins), logic without a unit name 0.6 mW, repair buffers 0.6 mW and the other units 0.2 mW
or less each. The coalescer's largest items are its tree (1.8 mW), the skid buffer (1.5 mW)
and the select stage (1.0 mW). The top's own 30.9 mW is mostly repair buffers on the long
buses (11.0 mW, of it 9.2 mW switching), logic without a unit name (7.4 mW), its tree
(3.8 mW) and the assembly window (2.6 mW).

By phase
~~~~~~~~

``make b0-power-phases`` runs the same workload on the final netlists in the simulator,
marks the phases with a probe bound into the testbench, and has the router read each window
of the dump onto each level's routed database at the typical corner. Its whole-run figures
came within 0.5% (bank, without its counted SRAMs), 1.3% (coalescer) and 1.8% (top's own
cells) of sign-off's. The phases, in mW from the views (the bank's figure without its 26.4
mW of counted SRAMs):

=======  ===========  ======  =====  =========  =======  ===============
Phase    Length (ns)  Cycles  Bank   Bank SRAM  Coal.    Top's own cells
=======  ===========  ======  =====  =========  =======  ===============
reset    58.5         64      14.96  12.35      2.45     6.26
warm-up  714.6        785     16.35  12.38      3.74     17.57
hits     1,837.3      2,019   18.94  12.46      11.10    44.00
tail     290.3        319     17.23  12.41      10.55    29.55
rest     446.5        491     14.80  12.35      2.25     6.04
run      3,347.1      3,678   17.62  12.42      8.14     31.41
=======  ===========  ======  =====  =========  =======  ===============

The warm-up holds the 512 fills (128 for each bank), the hits phase the 2,000 measured
quads, the tail the 300 quads over the 15 bank combinations, and the rest the counter reads
up to the end of the run. ``u_bank0`` reads and fills only ways 0 and 1, because the
workload's pool holds two lines a set:

=======  =================  =================
Phase    Way 0 ce cycles    Way 1 ce cycles
=======  =================  =================
warm-up  128 (64 fills)     128 (64 fills)
hits     959                985
tail     91                 69
run      1,178              1,182
=======  =================  =================

The SRAM figure barely moves between phases, because the view's power follows the clock
and not the accesses. This is the lead cause, and the only one that the breakdown puts
above a few milliwatts that a change in B0 alone could reach.

Estimate for the SRAM clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate enabled by ``ce`` leaves each SRAM 2.69 pJ a cycle only in its ``ce`` cycles. From
the counts above, bank 0 saves:

=======  ===========  ==========  ======================
Phase    Idle cycles  Bank (mW)   Four banks (mW)
=======  ===========  ==========  ======================
reset    256          11.8        47.1
warm-up  2,884        10.9        43.4
hits     6,132        9.0         35.9
tail     1,116        10.3        41.4
rest     1,964        11.8        47.3
run      12,352       9.9         39.7
=======  ===========  ==========  ======================

The estimate for the run is 39.7 mW, less the power of the gates and their buffers, which
is well above the 21.5 mW that the goal needs. The saving is largest in idle phases and
smallest in the hits phase, where one way of each bank is read nearly every cycle.

The SRAM clock gate
-------------------

Each SRAM of B0 takes its clock through a gate in ``tex_sram_64x256``, enabled by its own
``ce`` (specification, SRAM clock gates). The tree stage hangs the gate where A0 hangs the
SRAM's buffer. Three layouts of the bank were needed:

- With the gate's clock input climbing the tree as A0's buffer does, the gates reached the
  first tree levels, and their long wires to the SRAMs slowed those shared nets. The
  registers spread from 22 to 57 ps after the tree, and the hold cells grew from 835 to
  1,277.
- With a feed buffer beside the driver of the tapped net, the skew after the tree fell to
  15 ps and the leads came out at 35 to 83 ps. The routed tree was then 268 ps, under the
  floor of 270 ps, and sign-off found 18 ``scan_en`` pins of the fill data register 2 to 3%
  over the slew limit, on nets that case analysis had kept from repair.
- Two root delay cells, repair of the ``scan_en`` nets on the global routes, and the pins of
  release 1.2 gave the layout that was released. Its leads are 80.2, 73.0, 30.6 and 47.1 ps
  for ways 0 to 3, and its tree 287.0 ps with 17.2 ps of skew.

The gated bank's placed and finished netlists were each proved equal to B0's RTL by the
equivalence tool (``make b0-equivalence-tex_bank``, the finished one with
``equivalence_netlist_tex_bank=build/b0/tex_bank/final/tex_bank.v``), with ``scan_en`` held
at 0. The testbench's runs on B0's RTL carry the wrapper's assertion (``make bench-b0``, all
passing), and ``make bench-b0-gate-bad`` shows it firing on a copy whose gates lose the fills.

A fourth layout kept the stall net ``u_tag_loop.stall_fill_full`` from repair on the global
routes, so that the spare check could find the pop logic by it. That moved the bank's
routes, and the top's hold repair on its global routes then took 4,033 hold buffers and
overflowed (-460.6 ps after repair, -121.3 ps finished). It was dropped, and the spare
check's pop item stays open (``signoff/pending``).

Flow figures of the released layouts against release 1.2, setup and hold in ps at SS and FF:

==========================  =================  =================  =================  =================
Stage                       bank, 1.2          bank, 1.3          top, 1.2           top, 1.3
==========================  =================  =================  =================  =================
tree, repaired              +20.1 / +14.3      +20.2 / +10.6      -196.2 / +10.0     -345.5 / +10.0
global route, before repair -36.5 / +1.1       -2.3 / +5.3        -150.4 / -17.2     -302.0 / -19.3
global route, repaired      +7.5 / +0.9        +7.8 / +5.3        -7.4 / +10.1       -26.7 / +1.0
detailed route              +16.7 / +2.6       +16.0 / +0.4       +29.4 / -2.5       +3.2 / +4.5
finished                    +16.7 / +2.1       +20.0 / +4.1       +24.7 / +6.8       +13.3 / +7.8
cells, finished             18,250             18,208             66,931             67,339
==========================  =================  =================  =================  =================

Release 1.2's finished figures come from the layout tool's own extraction, release 1.3's
from the extractor that sign-off runs (``runs/b0_extraction_gap.rst``).

After the gate
--------------

Sign-off in the release run of 4f32fb5, whose B0 layouts are these, byte for byte:

================  ======  ========  =========  =======  =====  ==========  =============  ======
Level (mW)        Power   Internal  Switching  Leakage  Clock  Sequential  Combinational  Macro
================  ======  ========  =========  =======  =====  ==========  =============  ======
tex_bank_b0       34.09   4.84      2.30       0.55     1.60   1.94        1.67           28.88
tex_coalescer_b0  8.04    5.01      2.98       0.05     1.98   3.96        2.09           0.00
tex_cache_b0      175.26  13.09     17.68      0.10     4.20   6.32        20.35          144.38
================  ======  ========  =========  =======  =====  ==========  =============  ======

Each bank falls from 43.93 to 34.09 mW. The view's share of its SRAMs falls from 12.41 to
2.48 mW (ways 0 and 1 at 1.11 mW, ways 2 and 3 at their 0.13 mW of leakage), and its clock
gates and tree rise by 0.06 mW. The coalescer is release 1.2's layout. The top's own cells
read 30.88 mW against 30.87 mW.

=====================================================  ==========
Change                                                 Block (mW)
=====================================================  ==========
SRAM views of the 16 SRAMs (clock pins)                -39.7
rest of the four banks (gates, feed buffers, trees)    +0.4
coalescer                                              0.0
top's own cells                                        0.0
total                                                  -39.4
=====================================================  ==========

By phase, the block's power from ``make b0-power-phases`` (views with the counted SRAMs,
within 1.3% of sign-off at every level):

=======  ==========  ==========  ======
Phase    1.2 (mW)    1.3 (mW)    Change
=======  ==========  ==========  ======
reset    174.1       128.0       -46.1
warm-up  192.3       148.5       -43.8
hits     236.5       199.7       -36.8
tail     214.6       172.8       -41.8
rest     173.1       125.8       -47.3
run      215.6       175.4       -40.3
=======  ==========  ==========  ======

The figure is the average over the run, 175.3 mW against the goal of 193.1 mW, which
sign-off's goal check passed. The hits
phase alone, where one way of each bank is read nearly every cycle, is 199.7 mW. The gate met
the goal, so no other remedy was taken: the trees, hold repair and threshold recovery were
not touched, and the bank's setup and hold at sign-off rose from +1.9 and +2.5 ps to +21.9
and +4.3 ps.

Not done: the phase split of banks 1 to 3, whose figures sign-off takes from bank 0's run,
and any glitch power, which neither the phase runs nor sign-off count.
