C0 top: register skew after routing
===================================

The C0 top's tree leaves the tree stage with 16.2 ps of register skew at SS, and its routed
and extracted layout in the first release run of 1.4 (commit bc4f908) ended at 48.8 ps
against the top tree's own 40 ps target, as A0's and B0's tops end above it. Three trials
were run after that run, each on a copy of its C0 build folder, from its settings with one
setting added. The third, the leaf balance, is in release 1.4 (release run of 3489b04),
where the top ends at 46.9 ps on a layout whose channel mouth is closed on M7 as well (last
section).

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

Router faults at the channel's mouth
------------------------------------

A whole sign-off of that head layout (commit 1ce2293, run outside a release) passed every
check but routing, lvs, levels (no coalescer verdict in that folder) and the record: the
router had left 4 faults beside u_bank2's east edge, at x 195.2 to 195.4 um and y 117 to
121 um, and lvs read 3 shorts on M3 among them. They came from the route stage (4 faults after
fill), not from the leaf balance. Some ten nets that repair had split, each from a buffer in
the junction at x 196.3 um to the crossbar region's east end near x 72 um, climbed on M3, M5
and M7 along the bank's edge into the mouth of the channel between u_bank2 and u_bank1, which
was closed to global routes on M2 to M6 only, and ran west through the channel on M6.

A retry in the repair stage routes the nets that the router's report names again, up to three
rounds, and holds a net 0.2 um off a marker at a block's edge by a blockage during the round
(setting ``eco_route_retries``). On that layout it took the faults from 5 to 1, and a run of
eight rounds, stopped after six, left 1 or 2 after each, so the stage fails on any fault left
after fill. It was seen to fail so, and its reader of the router's report was seen to fail on a
report that it read only in part (298 markers, 202 read). Three trials then ran from the route
stage, each in a copy of the head's C0 build folder with one value of the mouth's setting:

.. list-table::
   :header-rows: 1

   * - Mouth of the channel
     - Faults after the route stage
     - After the repair stage
     - Setup, hold (flow)
     - Skew at SS
     - Sign-off
   * - M2 to M6 at 0.5
     - 1
     - 0 (two retry rounds)
     - +7.1, +7.9 ps
     - 29.4 ps
     - electrical fails: 0.42 ns of slew at ``rebuffer19374/A``, on a net through the channel
   * - M2 to M6 at 0.75
     - 6
     - not kept
     -
     -
     - not run
   * - M2 to M7 at 1.0
     - 0
     - 0
     - +4.3, +7.5 ps
     - 46.9 ps
     - slack (setup +2.5 ps, hold +7.6 ps), electrical, routing and lvs pass

The last is kept. With M7 closed too, the nets keep to the south strip; the detours cost
setup at the route stage (-12.0 ps against +2.7 ps), the repair stage added 512 cells and
routed 2,591 nets again, and the routed skew rose to 68.7 ps, which the leaf balance took to
46.9 ps (40 of 859 leaves buffered). The skew row in ``signoff/pending`` stays open.

In the release run of 3489b04 the top signed off with every check passing (setup +2.5 ps,
hold +7.6 ps), and C0's own checks gave 46.9 ps (507.7 to 554.6 ps over 8,423 registers),
the figures of the trial above. Routing still spreads the registers by 68.7 ps with the
mouth closed, the leaf balance takes back 21.8 ps of it, and the row in ``signoff/pending``
stays open with that figure. A0's and B0's tops, whose files are fixed by their releases,
were not tried.
