Top floorplan for the global route
==================================

The top's first global route had left 51,328 tracks over capacity on the 410 um outline,
and four placement fixes had not lowered it (see the records of the top's global route and
its placement fixes). Seven runs on a copy of the flow, each taken from the top's floorplan
to global routing with the partitions' earlier finished layouts, changed the floorplan
instead. The flow then took every level from the changed sources to GDS (``make layout``),
with the partitions rebuilt for their scan output gates. The final run is that of commit
``c5438de``, whose partition views keep their scan arcs.

Each run was judged by a congestion map of the router's report, binned in 10 um squares, and
by a listing of the nets in the worst squares with the cells at their ends.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tracks over capacity
     - Gcell edges
     - Worst area
   * - before
     - 410 um outline, 16 um strip, 17 um junction, density 0.75
     - 51,328
     - 13,596
     - notch corner (201.8, 122.0 um), channel mouths
   * - 1
     - 432 um outline, 11.5 um channel east of the banks, 30 um strip, 24 um junction
     - 56,151
     - 13,717
     - west mouths of the channels between the banks
   * - 2
     - as 1, no cells in the channels between the banks, density 0.60
     - 34,085
     - 14,156
     - the corners of ``u_coalescer``, the strip's west mouth
   * - 3
     - 442 um outline, 12.5 um west region, 4 um east channel, 36 um strip
     - 15,574
     - 5,598
     - north edge of the crossbar region, the east channel
   * - 4
     - 16.5 um west region, no east channel
     - 5,450
     - 2,547
     - north edge of the crossbar region (x 40 to 80, y 170 to 205 um)
   * - 5
     - ``u_coalescer`` 9 um higher
     - 597
     - 424
     - a band at y 190 to 195 um beside ``u_coalescer``'s south-east corner
   * - 6
     - no cells in the south 30 um of the west region
     - 9
     - 8
     - single gcells, one track each
   * - 7
     - M3 adjustment 0.15 in place of 0.2
     - 1
     - 1
     - one gcell under ``u_coalescer``'s south-east corner
   * - final
     - the cell-free area starts one halo below ``u_coalescer``; new partitions and views
     - 1
     - 1
     - one track

Causes and fixes
----------------

The junction had one opening to the north, the 0.6 um between ``u_bank2``'s east edge and
the notch. Buses from the L2 region and the coalescer to ``u_bank3``'s relays were cut into
repeaters that legalizing put in the channel between ``u_bank1`` and ``u_bank2``, and the
router sent them through that opening. Run 1 opened the junction to the north with an east
channel, which moved the worst area but added tracks: 1,597 buffers and 464 other cells
stood in the 6 um channel between ``u_bank0`` and ``u_bank1`` and more than 2,300 cells in the other one,
with the L2 arbiter at their west mouths. Run 2 kept every cell out of those channels, whose
rows then lose their taps, and the tracks fell by 40%.

The rest lay where buses enter the crossbar region. Its 57.5 um held some 47,000 cells, and
every bus from the north (``u_bank0``'s response, the fill bus, the L2 requests) had to enter
it through the 12 um beside ``u_coalescer``, where repeater pairs straddled the region's edge
(379 of the nets in the worst squares ran from a buffer above the edge to one below it).
Runs 3 and 4 widened the west column by a 16.5 um region and closed the east channel again,
which the routes of runs 1 to 3 had hardly used (3 to 12% of its tracks). That left the
overflow in the vertical layers at the crossbar region's north edge, where ``u_bank1``'s
response pins (y 165 to 199 um) also came out. Run 5 raised ``u_coalescer`` so that those
pins lie below the region's edge, and run 6 kept cells out of the south end of the west
region, which then carries only wires.

The router's overflow removal stalled with one to eight gcells a track over in runs 6 and 7,
and the same happened to the bank and the coalescer after their scan output gates. The flow
now starts detailed routing when at most 10 tracks are over capacity.

Routed top
----------

The final run's routes, with the router's track use at the middle of each region:

.. code-block:: text

   global route: 1 congested gcell edges, 1 tracks over capacity
   crossbar (0.0 0.0 74.0 193.2 um): M2 51 % M3 84 % M4 54 % M5 61 % M6 40 % M7 58 %
   west_channel (45.5 193.2 74.0 375.4 um): M2 12 % M3 70 % M4 15 % M5 49 % M6 10 % M7 48 %
   south_strip (74.0 0.0 220.9 36.0 um): M2 28 % M3 5 % M4 40 % M5 4 % M6 34 % M7 2 %
   junction (220.9 0.0 244.9 116.1 um): M2 5 % M3 28 % M4 14 % M5 20 % M6 12 % M7 25 %
   router violations after fill: 0
   routed: slow setup -98.6 tns -6657.7 hold 13.0; fast setup 204.7 tns 0.0 hold -3.5 (ps)

.. list-table:: The top before and after, flow's own figures
   :header-rows: 1

   * - Figure
     - 410 um outline
     - 442 um outline
   * - Tracks over capacity at global route
     - 51,328
     - 1
   * - Setup WNS SS after repair on the global routes
     - not reached
     - -149.2 ps
   * - Setup WNS SS / hold FF, routed and extracted
     - not reached
     - -98.6 ps / -3.5 ps
   * - Clock skew at SS, after the tree / routed
     - 32 ps / not reached
     - 28.3 ps / 214.8 ps
   * - Box of the outline
     - 168,100 um2
     - 195,364 um2

Not checked here: the sign-off of the routed top, which has its own row in the run table.
The scratch runs 1 to 7 used the partitions' earlier layouts, so their figures and the final
run's differ in detail. The placement slack of runs 3 to 7 (-60 to -724 ps with ideal
clocks) was set by scan hops of up to 300 um that the flow's constraints time at 1 GHz, and
the tree's repair met them. The build of commit ``f9dc8aa``, with the earlier views, routed
with 3 tracks over and met setup by 19.0 ps at SS. In both builds the register clock skew
grew from under 30 ps after the tree to 100.6 ps and then 214.8 ps once routed (registers
553.1 to 767.8 ps at SS), and the worst setup path (the fill bus from the L2 region to
``u_bank3_fill_relay``, 900 ps of repeaters) loses 73 ps to it. The cause of the skew, which
appears only after detailed routing, was not found.
