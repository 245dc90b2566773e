Top clock tree and global route
===============================

``make route-tex_cache`` took the top from its placement, with the four banks
and the coalescer as hardened blocks, through the clock tree and repair at SS
and FF, and stopped after global routing with overflow. Detailed routing was
not started, so the top has no GDS. The partitions are read by the LEF and
timing views of their routed layouts (see the partitions' record). The
abstracts of the finished partitions equal those with which the top was
placed, which the clock tree stage checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - TNS SS (ps)
     - Worst hold SS / FF (ps)
     - Overflow (gcell edges)
     - Cells
     - Cell area (um2)
   * - placement, placement-stage views
     - +40.9 (ideal clocks)
     - 0
     -
     -
     - 59,476
     - 8,561
   * - placement, read with the routed partitions' views
     - -844.8
     - -57,453
     - +24.8 / +6.3
     -
     - 59,476
     -
   * - repaired before the tree
     - +53.9
     - 0
     - +24.8 / +6.7
     -
     -
     -
   * - tree repaired
     - +6.1
     - 0
     - +12.6 / -1.1
     -
     - 65,684
     - 9,183.9
   * - global route
     - -852.9
     - -1,082,414
     - -157.6 / -170.4
     - 13,596
     -
     -

Timing views at placement
-------------------------

The place stage reads no Liberty for the partitions, so no path into or out of
a partition was timed or repaired there. With the routed views loaded the same
placement missed by 845 ps, on buses into the partitions whose slew no repair
had seen. Repair after the tree first took these on: it added 2,132 buffers in
1,215 nets, and legalizing them moved 825 cells over 10 um and registers up to
130 um from their leaves, out of the 6 um channel between ``u_bank0`` and
``u_bank1``. The register latencies then spread from 560 to 821 ps. The clock
tree stage of the top therefore repairs design and setup with ideal clocks
before the tree, and builds the tree on the legal result. The spread after the
tree then stayed at 32 ps at SS and 45 ps at FF.

Clock tree
----------

The top's insertion delay is 602 ps at SS and 328 ps at FF. The tree builder
balanced each partition's clock pin against the insertion delay in its view:

.. code-block:: text

   repaired: core_clk slow u_bank0/core_clk at -288.1 ps from the mean
   repaired: core_clk slow u_coalescer/core_clk at -270.5 ps from the mean
   repaired: core_clk fast u_coalescer/core_clk at -146.6 ps from the mean

The balance is made at SS. At FF the coalescer's registers stood some 40 ps
behind the top's registers, because the top's branch to the coalescer's pin
is mostly wire, whose delay does not scale with the corner, while the
coalescer's own tree is mostly cells. All 609 hold misses after the tree were
on the request pins into the coalescer, which have no room for delay cells
between the die edge and the partition. The coalescer's request inputs were
given 50 ps of hold margin in its own run, and the top's worst hold after
repair went from -26.2 ps to -1.1 ps at FF. That last miss was left for repair
on the global routes, which were not reached with a clean route.

Global route
------------

The route left 13,596 gcell edges over capacity, 51,328 tracks in all, most
on the horizontal layers (M6 16,862, M2 13,494, M4 9,664)::

   [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 555% near (201.8, 122.0) um.

Binned in 20 um squares, the overflow lies at the west mouth of the channel
between ``u_bank1`` and ``u_bank2``, in the 12 um west channel beside the
coalescer, at the west mouth of the 6 um channel between ``u_bank0`` and
``u_bank1``, and at the north end of the junction under the notch. Tracks
crossing the middle line of each region:

.. list-table::
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - crossbar
     - 64%
     - 93%
     - 66%
     - 70%
     - 49%
     - 66%
   * - west channel
     - 16%
     - 94%
     - 27%
     - 78%
     - 18%
     - 59%
   * - south strip
     - 33%
     - 24%
     - 40%
     - 18%
     - 34%
     - 16%
   * - junction
     - 8%
     - 50%
     - 21%
     - 45%
     - 17%
     - 44%
   * - channel between u_bank1 and u_bank2
     - 80%
     - 62%
     - 101%
     - 44%
     - 90%
     - 27%
   * - channel between u_bank0 and u_bank1
     - 1%
     - 27%
     - 4%
     - 14%
     - 3%
     - 9%

The south strip, meant for every bus to and from ``u_bank3``, carries a third
of its horizontal tracks, while the channel between ``u_bank1`` and
``u_bank2`` is full on M4 and M6. The congested gcells there hold the nets of
``u_bank3``'s relays: the placement put ``u_bank3_request_relay``,
``u_bank3_fill_relay`` and ``u_bank3_response_relay`` at the north end of the
junction (y 113 to 122 um), and their repeaters in that channel (y 133 to
136 um), so their buses turn west there rather than through the south strip.

Two runs of the router on the same placement, outside the flow, bounded what
the router's settings can do. With partition abstracts that keep their real
shapes near the edge (``write_abstract_lef -edge_detail 1.5``) in place of
fully closed layers, the overflow fell from 62,270 to 37,731 tracks, so the
closed abstracts cost the router most of the room at the partitions' pins. With
those abstracts and no layer adjustment at all, 14,983 tracks remained. No
setting of the route closes this placement.

Next run
--------

The fixes lie in the placement, which this run left unchanged:

- the place stage reads the partitions' timing views, so that timing-driven
  placement and its repair see the buses into the partitions;
- the ``u_bank3`` relays stand in the south end of the junction and their
  repeaters in the south strip, which has two thirds of its tracks free;
- cells are kept out of the channel mouths beside the west channel;
- the partitions' abstracts keep their edge detail, at placement and at the
  end alike.

Not checked: detailed routing, extracted timing, the top's GDS and its
sign-off, since the route did not close.
