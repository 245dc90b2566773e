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
