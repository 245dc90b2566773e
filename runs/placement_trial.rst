Trial placement of every level
==============================

``make synth place`` took every level from the RTL of commit 2a45f3f through
synthesis, floorplan, power grid, scan swap and stitch, spare groups, global
and detailed placement, in about three minutes on four threads. Two clean runs
from an empty build folder gave the same figures to the last digit. Timing is
setup at SS with estimated wire parasitics and ideal clocks. The top is placed
against placement-stage LEF and Liberty views of its partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Worst slack after global placement (ps)
     - Worst slack after detailed placement (ps)
     - Placed cells
     - SLVT share
   * - tex_bank
     - 146.88 x 116.10
     - 54.0%
     - +62.6
     - +114.1
     - 14,277
     - 14.3%
   * - tex_coalescer
     - 42.50 x 182.25
     - 49.8%
     - +63.1
     - +52.9
     - 24,704
     - 2.0%
   * - tex_cache
     - L in a 410 x 410 box
     - 54.3% of the free core
     - -864.4
     - +40.9
     - 59,476
     - 7.8%

Bank
----

The four SRAMs stand in two columns with a 20 um channel between them, and
every SRAM faces the channel with its pin edge. The channel holds the fill
register, the way select and the response register, so that the read data
leaves the SRAMs into logic beside them. The tag loop and the request queue
sit west of the columns, next to the bank's pins. All 650 signal pins are on
the west edge on M4, with the response pins in the lowest 35 um. M6 pins were
left out because no mirror keeps both the M4 and the M6 pins on track, and
``u_bank0`` is placed mirrored at the top.

The slack through the tag compare was +160.9 ps from ``tag_hit`` and
+181.7 ps from ``sector_valid``, against the 120 ps kept for the A1 change.
Timing repair ran with a setup margin of 120 ps over the whole bank, which
raised the SLVT share to 14.3%.

Coalescer
---------

The column is 182.25 um tall and as wide as 50% utilization needs. Its
request pins are on the west edge, the issue buses on the east edge toward
the banks, and the record and status pins on the south edge toward the
crossbar. The worst path after detailed placement is in the replay insertion.

Top
---

The outline side came out at 410 um, since the smallest box that holds the
synthesized partitions at their utilizations, a 12 um west channel and the
top's regions is 408.8 um. ``u_bank0`` is mirrored, so its response pins sit
at the north end of its west edge and the bus turns west above the coalescer.

Global placement ends 864 ps short, on the crossbar between the bank response
registers and the texel register, and timing repair and detailed placement
recover it to +40.9 ps. The target density of the top was set to 0.75 after
one run at each of 0.45, 0.55, 0.65, 0.70 and 0.75, which gave
-132, -197, -78, -93 and +41 ps after detailed placement. At the lower
densities the crossbar spreads over the west column, and its word and bank
selects are then separated from the texel pins by long wires. That is a
choice from single runs, not a proven margin. The limiting paths at the lower
densities were the crossbar into the texel register, the miss counter that
sums the four banks' events, and ``l2_req_valid``. These are candidates for
RTL changes before the density is relied on.

Not checked
-----------

Clock tree, routing, extracted parasitics, hold and the fast corner. The top's
regions for the junction, the ring node and the L2 logic are recorded in the
DEF but hold no cells: when they held cells, repair buffers joined the region
of their driver and pinned a bus at the wrong end, which gave -1.5 ns.
