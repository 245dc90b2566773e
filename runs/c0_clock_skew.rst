C0 top: register skew after routing
===================================

The C0 top's tree leaves the tree stage with 16.2 ps of register skew at SS, and its routed
and extracted layout of release 1.4 (commit bc4f908) ends at 48.8 ps against the top tree's
own 40 ps target, as A0's and B0's tops end above it. Three trials were run after that
release run, each on a copy of the release's C0 build folder, from the release's settings
with one setting added. None is part of release 1.4.

Cause
-----

The own check's arrivals of the finished top, by 50 um tiles, show the spread as regions.
The crossbar region and the west column, where the routes are densest, end 20 to 30 ps
after the ring region and the junction, and 10 to 15 ps after the L2 region. The tree
builder balanced them on its own estimate of the wires, and the detailed routes then slowed
the clock nets of the crowded regions more than those of the open ones.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Skew at SS
     - Setup, hold (flow)
     - Result
   * - release 1.4
     - none
     - 48.8 ps
     - +12.2, +6.7 ps
     - ring region and junction earliest
   * - a ``BUFx12f`` on each leaf in the ring region and the junction at the tree stage
     - region delays, x 150 to 391 um below 117.3 um
     - 49.4 ps
     - +8.8, +9.6 ps
     - the ring region 17 ps later; the L2 region then earliest
   * - the same for the ring region from x 195 um and the L2 region
     - region delays, two boxes
     - 46.4 ps
     - +7.3, +9.0 ps
     - the extremes now single leaves beside the junction
   * - a ``BUFx12f`` at each leaf more than 12 ps ahead of the mean, on the routed and
       extracted clock nets, in the detailed-route repair stage
     - ``clock_leaf_balance {12 BUFx12f_ASAP7_75t_R}``
     - 29.6 ps
     - +10.5, +7.7 ps
     - 66 of 506 leaves took the buffer, 132 nets routed again, no router violation

The first two trials moved whole regions at the tree stage, before the routes exist, and
each only moved the earliest registers elsewhere. The third reads the spread where it
arises. Its own check gives:

.. code-block:: text

   clock_tree: core_clk insertion delay 560.1 ps, registers 542.6 to 572.2 ps, skew 29.6 ps over 8423 registers
   PASS clock_skew: core_clk skew 29.6 ps, the target is 40 ps
   PASS insertion_delay: core_clk 560.1 ps, the target is 550 ps within 55.0 ps

and sign-off's slack and electrical checks pass on that layout (setup +20.9 ps, hold
+7.8 ps). The leaf balance is in ``flow/hold_eco.tcl`` behind the setting
``clock_leaf_balance``, which C0's top now sets. The region delays of the first two trials
are not kept.

With the leaf balance set, and C0's coalescer laid out again with its ``scan_en`` nets
repaired (its release layout failed sign-off's electrical check on their slew), the head's
C0 top gives 31.8 ps (511.7 to 543.5 ps, 34 of 859 leaves buffered), sign-off's slack and
electrical checks pass (setup +4.7 ps, hold +8.4 ps), and all of C0's own checks and its
flat timing pass.

Not done: a whole sign-off of C0's top on that layout (power, IR, DRC and the rest were not
run), which the next release run gives. A0's and B0's tops, whose files are fixed by their
releases, were not tried.
