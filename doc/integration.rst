Seine-TEX integration notes
===========================

Seine-TEX is delivered as one hard block per SM, 128 on the GPU. It sits between the
texture address unit, which offers quad footprints on its west edge, the filter unit, which
takes texel groups from the same edge, and L2, which it reaches from the north edge of its
west leg. Configuration and status are on the chip's register ring at the south edge. The
outline is an L whose north-east notch holds the SM's shared-memory block. Port behaviour is
specified in *Seine-TEX interface* and the design in *Seine-TEX specification*.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each other. Both
must run while either reset is asserted. In the scan shift mode both run at 100 MHz. The
clock pins are on the south edge, ``core_clk`` below the block's west channel and
``ring_clk`` at the east end of the south leg. The block's timing views carry its clock
insertion delay, which the chip's tree must account for. The first estimate is about 600 ps
for ``core_clk`` at the slow corner, to be replaced by the figure from the routed block.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted asynchronously. They
are released synchronously inside the block, so a release needs no timing with respect to
either clock. Each may be asserted alone. The minimum lengths, the effect of each reset and
the first cycle in which ``l2_req_credit`` and ``ring_in_*`` may carry a transfer after a
release are given in *Seine-TEX interface*, Resets. The chip's reset controller must meet
those lengths with both clocks running.

The L2 interface belongs to the core reset. The L2 side must be reset whenever
``core_rst_n`` is low, and must send neither a fill nor a credit for a request made before
the reset. In scan mode (``scan_mode`` 1) the reset synchronizers are bypassed and the
reset pins act directly.

L2 side
-------

* The block sends a request only with a credit. After each release of ``core_rst_n`` the L2
  side grants its buffer depth in credits, at most 31, and one more credit for every
  request it frees.
* Fills may return in any order and with any latency, one per cycle at most, each carrying
  the ``l2_req_id`` of its request.
* A fill for an id that has no outstanding request is dropped and reported in STATUS, and so
  is a credit beyond 31.
* At most 32 requests are outstanding at once, and a sector is never requested twice from
  one bank while its first request is outstanding.

Register ring
-------------

``ring_node_id`` is a static strap that gives each block its unique 7-bit ring address.
The block forwards packets for other nodes one ring cycle later and holds a packet for
itself for up to 7 ring cycles, with ``ring_out_valid`` low meanwhile. The ring master must
keep a single packet on the ring. A packet that the block holds when ``ring_rst_n`` falls is
lost, so the master must time out and send it again after a ring reset.

Port timing
-----------

These are the specification's external delays, counted from the mean clock arrival at the
block's port registers. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output
loaded with 5 fF.

======================= ============ ============= ==========
Ports                   Mode         Input delay   Output delay
======================= ============ ============= ==========
``req_*``               functional   400 ps        400 ps
``texel_*``             functional                 400 ps
``l2_*``                functional   550 ps        550 ps
``ring_*``              both         5 ns          5 ns
every port              shift        3 ns          3 ns
======================= ============ ============= ==========

``req_ready``, ``texel_valid``, ``l2_req_valid`` and ``ring_out_valid`` each pass one AND
gate with their reset pin after the register, so they fall as soon as that reset is
asserted. Every other output comes straight from a register.

Outline and pins
----------------

The outline is an L in a square box of side S, with the notch at the north-east S/2 wide
and 0.7S tall. S is fixed at RTL freeze at 442 um, a box of 195,364 um2, so the notch is
221 um wide and 309.4 um tall. The block routes on M1 to M7, so the chip may route over it only on M8 and above.

=============================== ================== =========================================
Edge                            Layers             Pins
=============================== ================== =========================================
west                            M4 and M6          request port, texel port
north of the west leg           M5                 L2 request and fill ports
south                           M5                 ring, ``ring_node_id``, clocks, resets,
                                                   ``scan_en``, ``scan_mode``, scan chains
east of the south leg           none
the two notch edges             none
=============================== ================== =========================================

The request pins lie beside ``u_coalescer`` (y 193.2 to 375.4 um), the texel pins below them
(y 0 to 165 um), the L2 pins above the block's L2 region, and the ring
pins at the east end of the south edge.

Power
-----

The supply pins are VDD and VSS on the block's M7 straps. The block keeps its own static IR
drop within 3% of the supply per rail, measured from those pins, shared as 1.5% inside each
partition and 1.5% in the top. The chip grid's drop to the pins is in the chip's own budget
and adds to the block's. For the drop analysis each of the 16 SRAMs counts as 6 mW.

Test
----

The block has 23 scan chains, shifted at 100 MHz, each on one clock. ``scan_en`` enables
shifting and every clock gate, and ``scan_mode`` holds the test configuration. The chain
numbering is in *Seine-TEX interface*, Top ports.

Views delivered
---------------

The same set is delivered for the top and for each hardened partition (``tex_bank``,
``tex_coalescer``), once for each stepping.

================ ===========================================================
View             Content
================ ===========================================================
GDS              the layout, partitions merged at the top
LEF              abstract with pins, obstructions and supply pins
Liberty          timing model for each corner (slow and fast)
netlist          the routed gate-level netlist
SPEF             extracted parasitics for each corner
SDC              constraints for the functional and shift modes
================ ===========================================================

Every timing figure of the block rests on the kit's typical-only SRAM view, derated in
sign-off, and is an estimate in that sense.

Steppings
---------

A0 is the base stepping and A1 its metal-only respin. Both have the same outline, pins,
placement and every layer below M1, so an A1 block drops into an A0 floorplan unchanged.
A1 lets a bank look up a hit to a valid sector while its fill table is full, and makes
STATUS.REPLAY_FULL a sticky flag. The block has no register that tells the steppings apart.
