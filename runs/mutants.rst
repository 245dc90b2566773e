Mutant survivors and the partition benches
==========================================

The mutant check of the sign-off command left six survivors over the three levels, all
of them with the A0 RTL of commit e1ff20d and the top-level testbench. A first run of
``signoff run signoff/LEVEL.toml --only mutants`` at every level drew the same numbers
again, so the draw had not moved.

Cause
-----

Every survivor changes a partition port that the top does not pass on. The top's
invalidation waits for the quad record FIFO to empty as well as for the partitions' idle
flags, and the record holds every quad from the cycle after it is taken until its group
leaves, so a partition that reports idle too early is never seen. The top's core logic
leaves reset one edge before the partitions, so a pulse that a partition sends in its
first reset cycle lands in top registers that are already held in reset. The top's
request delay register loads its data only with a valid, so issue fields that change
between issues never reach a bank. The top-level testbench sees none of these, and it may
not look inside the design.

Fix
---

Each partition got a testbench of its own, which drives the partition's ports as the top
does and checks them as the interface specification gives them (``tb/partition/``).

* ``tex_bank_tb`` sends hits and misses over four tags a set, so no line is replaced and
  every lookup's outcome is known. It checks each response's data, slot mask and quad
  tag, the hit and miss events in lookup order, each L2 request against the misses and
  the request and L2 credits. ``idle`` must be 0 from the third edge after a request
  until its response and 1 once the bank is empty. A reset starts in the cycle of a
  request and in each of the nine cycles after it, for a miss and for a hit, and every
  output must hold its reset value from the second edge after ``rst_n`` falls.
* ``tex_coalescer_tb`` offers quads from a pool and checks every issue against the
  distinct sectors of the taken quads, in quad order and texel order for each bank, and
  each record against its quad. ``idle`` must be 0 in the cycle after a quad is taken and
  while any of its requests waits, and each bank's issue fields must hold between issues.
  A reset starts in each of the eight cycles after a quad is offered, with the quad left
  on the pins. In A1 it also checks the replay-full flag cycle by cycle.

The sign-off command runs such a testbench as an ``[[extra_bench]]`` of the level, which
the configurations do not list yet. For the runs below the three configurations were
each included, unchanged, by a file under ``build/so_cfg/`` that adds the testbench.
Both partition testbenches run in under a second each.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 7 37 22 24

   * - Level
     - Number
     - Mutant
     - Killed by
     - Shown by
   * - tex_bank
     - 92
     - bank ``idle_q`` loads the fill-table-empty flag alone
     - ``tex_bank_tb``, idle while a request is held
     - hand-mutated copy fails both seeds at cycle 12; sign-off run caught it
   * - tex_bank
     - 108
     - the tag loop's event registers lose their reset
     - ``tex_bank_tb``, outputs in reset
     - hand-mutated copy fails both seeds with ``miss_event`` 1 in reset; sign-off run caught it
   * - tex_coalescer
     - 4
     - issue clock gate of bank 1 always open
     - ``tex_coalescer_tb``, issue fields hold between issues
     - hand-mutated copy fails both seeds; sign-off run caught it
   * - tex_coalescer
     - 5
     - coalescer ``idle_q`` ignores the skid and stages 1 to 3
     - ``tex_coalescer_tb``, idle after a take
     - hand-mutated copy fails both seeds at cycle 30; sign-off run caught it
   * - tex_coalescer
     - 94
     - ``rec_valid_q`` loses its reset
     - ``tex_coalescer_tb``, outputs in reset
     - hand-mutated copy fails both seeds with ``rec_valid`` 1 in reset; sign-off run caught it
   * - tex_cache
     - 19
     - coalescer ``idle_q`` always 1
     - ``tex_coalescer_tb``, idle after a take
     - hand-mutated copy fails both seeds at cycle 30; still a survivor at the top (see below)

The hand-mutated copies were made outside the repository from the committed RTL, one
change each, and built with the partition testbench as ``make bench-partitions`` builds
it. The same testbenches pass on the unchanged RTL with both seeds.

The sign-off runs report for the levels::

   tex_bank       PASS  mutants  control: 90.0% by the design's own bench alone
   tex_coalescer  PASS  mutants  all: 93.3% by the design's own bench alone
                                 control: 95.0% by the design's own bench alone

   tex_cache      PASS  mutants  all: 96.7% by the design's own bench alone
                                 control: 100.0% by the design's own bench alone
                                 survivor 19 (all)

and ``mutants.csv`` lists 92 and 108 (bank) and 4, 5 and 94 (coalescer) as caught by the
partition testbench, with no survivor left at either partition. The top-level testbench
alone still meets the bars at every level, which is what counts at a release.

Mutant 19 of the top survives. At the top level the command switches the mutant on inside
the whole design, and the coalescer testbench, given there as an extra testbench, runs on
its own copy of the coalescer without it (its log for mutant 19 ends in BENCH PASS). The
same fault in the coalescer, with a narrower term stuck (mutant 5), is caught at the
coalescer level, and the hand-mutated copy of mutant 19 itself fails the coalescer
testbench. Through the top's ports the fault cannot be seen, for the reason given under
Cause, so no top-level test can kill it.

What was not run or is still open
---------------------------------

Until the configurations list the partition testbenches, a run of the command on the
committed configurations draws the same survivors as before. The gate-level runs of the
partition testbenches on the synthesized and routed netlists were not made.

The L2 fill check
-----------------

With the top dropping every fill for an id that is not outstanding at the L2 port, the
whole-run mutant check of the A0 top (layout of commit 5f334bc) left two new survivors:

* 11: the outstanding bit of id 23 (``u_bank2``'s entry 7) held at 1 once set. The top's
  benches never let that entry wait in the top's buffer while a stale fill for it came.
  ``tb/fill/tex_cache_fill_tb.sv`` now lets two, four and six requests leave in turn, so that
  entries 2 to 7 of every bank each wait there once; a hand-made copy with that bit held at
  1 fails both ``stale_fill`` runs (stale fill for id 23 in pass 2, STATUS reads 0).
  Entries 0 and 1 never wait in the top's buffer in these runs.
* 102: the bank's fill check taking any fill. From the top's ports it can no longer be seen,
  since the top passes a bank only fills of outstanding ids, so no top-level test can kill
  it. ``tb/fill/tex_bank_fill_tb.sv`` checks it at the bank's ports, as an extra bench of
  every bank configuration, and fails on a hand-made copy whose check takes any fill.

The B0 and C0 tops with the registers at the L2 port (whole runs of the layouts of 74e0a91 for
C0 and 09192f4 for B0) leave mutant 102 as their only survivor; C0's run reports all 96.7% and
control 95.0% by the design's own bench alone, and B0's the same.
