Bank clock tree
===============

The balance pass of this record (commit a429b1c) was not adopted for release 1.0, which kept
the bank layout that signed off. Release 1.1 adopts it, together with a hold repair on the
detailed routes (see the section of that name below).

The routed A0 bank had a register clock skew of 51.6 ps at SS (244.4 to 296.0 ps) against
its own 30 ps target, and an insertion delay of 267.6 ps against the stated 300 ps within
30 ps. Unlike the top, the bank's skew did not come with routing: the tree stage already left
56.0 ps by the timer, while the tree builder reported 26.1 ps by its own model.

Cause
-----

Grouped by the clock cell above them, the registers of the tree stage showed two kinds of
error. The subtrees below ``clkbuf_4_10_0_core_clk`` (176 registers) and
``clkbuf_5_8_0_core_clk`` (122 registers) came 33 and 37 ps after the mean, and the stores
of ``u_data_fifo`` behind their clock gates 22 ps before it. The late subtrees are the ones
that the SRAM clock buffers hang on (``clknet_4_7__f_core_clk``, ``clknet_4_10_0_core_clk``
and ``clknet_2_3__f_core_clk``): the SRAMs join the register tree after it is built, and
their buffers load nets that the builder had balanced without them. The early groups are
gated branches, which the builder balances against the ungated ones only roughly.

Fix
---

After the SRAMs are hung on the tree, the clock tree stage walks the tree from the root and
moves the first clock cell on each path whose registers lie more than 10 ps from the mean: a
late cell is clocked one stage earlier where that brings it nearer, otherwise it takes the
next faster size, and an early cell gets a buffer ahead of it or the next slower size. Six
rounds are run, each timed again on the placement estimate.

Run before the SRAM hookup, the same pass found nothing to move, since the late subtrees
appeared only once the SRAM buffers were in. A second pass at half the limit, and a first
pass of ten rounds, each left more skew than the single pass (52.0 and 55.4 ps after the
tree), and both were dropped.

Results
-------

Skew and insertion delay are over the 4,237 registers at SS, midway between early and late.
Slack is the flow's final report on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Skew after the tree (ps)
     - Insertion after the tree (ps)
     - Routed skew (ps)
     - Routed insertion (ps)
     - Setup SS (ps)
     - Hold FF (ps)
   * - A0
     - 56.0
     - 281.7
     - 51.6
     - 267.6
     - +65.5
     - +15.6
   * - leaf sizing only, before the SRAM hookup
     - 63.3
     - 282.9
     - 60.6
     - 267.8
     - +68.3
     - +17.0
   * - balance after the SRAM hookup, two passes
     - 52.0
     - 292.8
     - 50.1
     - 274.4
     - +64.7
     - +4.0
   * - balance after the SRAM hookup, one pass
     - 29.1
     - 287.2
     - 37.4
     - 272.4
     - +69.9
     - -3.2

The insertion delay now lies within 300 ps and 30 ps. The skew meets the 30 ps target after
the tree but not after routing, which adds 8 to 12 ps, so the bank's row stays open.
Two routings of the same tree gave 41.4 and 37.4 ps and a hold slack of +2.8 and -3.2 ps at
FF. Their thread counts are not known. At this record's commits, as at every commit since
2f667ca, the make settings route a partition on four threads unless ``LAYOUT_THREADS`` is set
on the command line or in the environment. Neither routing's command line was recorded, and
no log of either is left in the build folders. It is therefore not shown whether both ran
on four threads, or whether the router varies at one thread count. The hold miss is in the
flow's own report only: ``signoff run signoff/tex_bank.toml --only clocks,slack`` on the
last layout passed both groups, with setup +62.9 ps and hold +3.8 ps. The bank's GDS was not
rebuilt, and its other sign-off checks were not run on this layout.

Release 1.1
-----------

The bank was laid out again for its spare groups, and the balance pass went in with it. On
the same placement, the tree without the pass left 42.3 ps after the tree and 81.8 ps routed,
and detailed routing took hold at FF from +9.2 ps on the global routes to -16.8 ps. With the
pass the tree left 27.7 ps and routed at 33.5 ps, and detailed routing took hold from +0.5 to
-8.3 ps, so the bank now repairs hold on its detailed routes, as the top does. ``signoff run signoff/tex_bank.toml --only clocks,slack`` on that layout passed both
groups, with setup +48.3 ps and hold +13.4 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed skew (ps)
     - Routed insertion (ps)
     - Setup SS (ps)
     - Hold FF (ps)
   * - release 1.0 (81564c6)
     - 51.6
     - 267.6
     - +65.5
     - +15.6
   * - new spares, without the pass
     - 81.8
     - 274.7
     - +56.9
     - -16.8
   * - new spares, with the pass and the hold repair
     - 33.4
     - 275.4
     - +55.1
     - +7.3
   * - the flow of ec6065b (A1 nets kept, spares clocked after legalization)
     - 37.0
     - 296.2
     - +61.5
     - +11.8

The insertion delay is now within 300 ps and 30 ps. The skew still misses the 30 ps target
after routing, so the row stays open with this figure.
