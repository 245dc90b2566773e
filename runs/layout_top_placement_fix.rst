Top placement fixes for the global route
========================================

The top's global route had left 13,596 gcell edges over capacity (see the record
of the top's clock tree and global route). The four placement fixes named there
were tried on a copy of the flow, from the top's synthesized netlist and the
partitions' finished layouts, through the clock tree to global routing:

- the place stage reads the partitions' placement-stage timing views before the
  floorplan database, so that timing-driven placement and repair time the buses
  into the partitions;
- the ``u_bank3_*_relay`` cells (638) are held for global placement in a region
  in the south end of the junction, between ``u_bank2`` and ``u_bank3`` and below
  76 um, since the bus pins of ``u_bank3`` end 74 um up its west edge. The region is
  removed before repair, and after each repair the buffers and inverters that
  drive a relay's data inputs or hang on its outputs are moved from the channel
  above ``u_bank2`` into the south strip, where detailed placement legalizes them;
- the channels between ``u_bank2`` and ``u_bank1`` and between ``u_bank1`` and
  ``u_bank0`` carry partial blockages of 10% for global placement, which are
  removed before legalizing because the taps in their rows fail the placement
  check under a blockage;
- the partitions' abstracts are written with ``-edge_detail 1.5`` after placement
  and at the end, and the top is floorplanned on the finished abstracts, because
  the edge detail of a routed partition holds its own wires and can no longer
  equal the placement-stage abstract that the clock tree stage compares with it.

A fifth change came out of the first runs: input ports that meet only partition
pins keep no port buffer. None of the runs reduced the overflow, so the flow
scripts were left unchanged.

The partitions' placements were not affected. With every change in place,
``make place-tex_bank`` and ``make place-tex_coalescer`` gave the same DEF as
before:

.. code-block:: text

   576f7a0f741e21c7e25a654c7e3c198f8bb30dfa6504cdc717a1e5efdb23546b  tex_bank.def
   69120c52d44175567ce16f95dda65da61811887d222de89475631fc2bd035fc3  tex_coalescer.def

Results
-------

Setup and hold are at SS and FF after global routing, with estimated parasitics.
Tracks are the sum of the router's congestion over all layers.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS after placement, routed views (ps)
     - Insertion delay SS (ps)
     - Cells after the tree
     - Gcell edges over capacity
     - Tracks over capacity
     - Setup WNS SS / FF (ps)
     - Worst hold SS / FF (ps)
   * - before
     - -844.8
     - 602
     - 65,684
     - 13,596
     - 51,328
     - -852.9 / not recorded
     - -157.6 / -170.4
   * - 1. all four fixes
     - -286.0
     - 614.7
     - 70,664
     - 20,000 or more
     - 367,982
     - -969.0 / -414.5
     - -346.4 / -348.5
   * - 2. without edge detail
     - -166.0
     - 764.5
     - 69,790
     - 20,000 or more
     - 368,224
     - -1,321.2 / -589.4
     - -281.2 / -251.5
   * - 3. as 2, no input buffers on partition pins
     - -423.5
     - 733.4
     - 68,763
     - 20,000 or more
     - 232,355
     - -1,432.8 / -719.0
     - -326.0 / -331.2
   * - 4. as 3, relays and channels left free
     - +48.4
     - 602.5
     - 62,634
     - 14,005
     - 52,721
     - -657.6 / -63.0
     - -127.3 / -127.8

The router's congestion report stops at 20,000 entries, so the edge count of
runs 1 to 3 is a lower bound. Runs 2 and 3 missed the stated insertion delay
of 600 ps by more than the 50 ps that the clock tree stage allows. The check was
turned into a message in the copy so that their global routes could be judged.

Timing views at placement
-------------------------

Reading the views changed placement more than expected. Placement now sees
every bus into a partition, so in run 1 the first repair inserted 13,273 buffers
in 6,272 nets where it had inserted 2,698 in 1,681, and in runs 1 to 3 the top
grew by 3,000 to 5,000 cells. The paths that the routed views had found at -844.8 ps came out at
-166.0 ps in run 2. The port buffering also saw the coalescer's pins as loads
and put 629 more input buffers on the request pins. They landed at the die edge
beside the coalescer, 379 of them between y 320 and 360 um, and made the worst
spot of runs 1 and 2 (bins of 20 um, tracks over capacity):

.. code-block:: text

   run 2: (0, 320) 17343   (0, 340) 11767   (40, 340) 9660   (200, 120) 9261
   run 3: (200, 120) 9537  (40, 160) 7287   (80, 0) 7020     (40, 340) 6856

Run 3 takes those buffers off again, which removed the spot at the coalescer's
west edge and brought the tracks from 368,224 to 232,355. Placement then ended
257 ps worse, at -423.5 ps. Its worst path runs from ``u_bank3_response_relay``
into the texel register, and the long wire out of the junction is driven by a
chain of BUFx2 cells with slews of 185 to 244 ps.

Relays in the junction
----------------------

The relays now stand in the south end of the junction. In run 3, 397 of their
repeaters were moved down into the strip after the first repair and 505 after
timing repair. Their buses then fill the strip on every horizontal layer, while
the channel above ``u_bank2`` stays full:

.. code-block:: text

   south_strip (57.5 0.0 204.4 16.0 um): M2 432/415 (104 %) M4 400/334 (120 %) M6 256/251 (102 %)
   bank1_bank2_channel (57.5 132.1 204.4 144.1 um): M2 329/310 (106 %) M4 306/249 (123 %) M6 200/187 (107 %)

.. list-table:: Tracks crossing the middle line of each region, run 3
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - crossbar
     - 55%
     - 85%
     - 59%
     - 68%
     - 47%
     - 66%
   * - west channel
     - 33%
     - 96%
     - 67%
     - 84%
     - 51%
     - 68%
   * - south strip
     - 104%
     - 84%
     - 120%
     - 63%
     - 102%
     - 40%
   * - junction
     - 19%
     - 70%
     - 34%
     - 65%
     - 26%
     - 67%
   * - channel between u_bank1 and u_bank2
     - 106%
     - 74%
     - 123%
     - 63%
     - 107%
     - 42%
   * - channel between u_bank0 and u_bank1
     - 37%
     - 35%
     - 49%
     - 21%
     - 65%
     - 22%

The worst gcell in every run lies at the corner of the notch (205.2, 123.1 um),
where the router asked for 2,598% of the tracks in run 3, against 555% at
(201.8, 122.0 um) before. It found 26% of the die over what detailed routing can
fill, against 7% before.

The channel between ``u_bank1`` and ``u_bank2`` meets the junction there through
the 0.6 um between the banks' east edges (204.4 um) and the notch (205.0 um). The
419 nets in the congested gcells near it are almost all repeater chains, with
registers of the crossbar, ``u_bank1_response_delay`` and the ``u_bank3`` fill and
request relays at their ends. Why these chains turn north there was not found.
The total routing demand grew from 2.14 million to 3.22 million tracks, so the
added buffers and the longer relay buses outweigh what the channel blockages
freed.

Timing views alone
------------------

Run 4 keeps the timing views and the unbuffered partition inputs but leaves the
relays and the channels to placement. It is the only run that helps timing. The
placement read with the routed views meets setup by 48.4 ps, the tree comes out
at 602.5 ps, and after the global route setup misses by 657.6 ps at SS and
63.0 ps at FF, against 852.9 ps at SS before. The top has 3,050 fewer cells than
before. The overflow is 3% above the first route, and the south strip again
carries under a quarter of its horizontal tracks while the channel between
``u_bank1`` and ``u_bank2`` is full on M4 (249 of 249) and at 90% on M6. Placement
put ``u_bank3_request_relay`` inside that channel (y 135 to 140 um) and
``u_bank3_l2_relay`` inside the channel between ``u_bank0`` and ``u_bank1``, so
their buses run through the channels. Holding the relays in the junction and
their repeaters in the strip, as in runs 1 to 3, overfills the strip instead.

Edge detail
-----------

Runs 1 and 2 differ by less than 0.1% in tracks, so on this placement the edge
detail of the finished partitions made no measurable difference. The gcells just
inside the partition edges have no capacity with either abstract (for example at
(58.1, 17.1 um) on ``u_bank2``'s west edge, with 33 tracks asked for in run 1 and 5
in run 3). The drop from 62,270 to 37,731 tracks that the earlier trial of edge
detail gave outside the flow was not seen here.

Not checked
-----------

Detailed routing, extraction, the top's GDS and its sign-off were not started,
since no global route came out clean. The clock tree stage of runs 2 and 3 failed
its insertion delay check, and the cause of the longer tree (21 levels and
42,555 um of wire in run 2, against 16 levels and 28,863 um before) was not
looked into. Hold after the tree repair was -11.6 to -33.3 ps at FF in runs 1 to 3
and -1.1 ps in run 4.
