Seine-TEX specification
=======================

Seine-TEX is the coalescing texel gather and sectored texture cache of one SM's texture
unit. Every cycle it can take one quad footprint from the texture address unit: 16
texels, each a 35-bit sector address and a 3-bit word index. Texels that share a 32-byte
sector are merged into one request, the requests are sorted into four cache banks, the
banks look them up and fetch misses from L2, and the top returns the 16 selected 32-bit
words to the filter unit as one 512-bit texel group. Texel groups leave in request order.
The block is built in ASAP7 for a 1.0 GHz core clock at the slow corner (SS, 0.63 V,
100 C, with OCV) and holds about 112,500 synthesized logic cells and 16 SRAMs.

The block has three levels. ``tex_cache`` is the top. ``tex_coalescer`` is hardened
once as ``u_coalescer``. ``tex_bank`` is hardened once and placed four times as
``u_bank0`` to ``u_bank3``. Every partition port is registered on the partition's side,
so each partition input goes straight into a flip-flop and each partition output comes
straight from one. Ports, registers and the outcome of colliding requests are given in
*Seine-TEX interface*.

Address split
-------------

========== ======= ==================================
Bits       Width   Use
========== ======= ==================================
[1:0]      2       sector within the 128-byte line
[3:2]      2       bank
[7:4]      4       set
[34:8]     27      tag
========== ======= ==================================

Between the coalescer and a bank the bank bits are implied by the bank, and the request
address is the 33-bit ``{tag, set, sector}``. A word index selects one of the eight
32-bit words of a sector, word *w* being bits [32w+31:32w].

Pipeline
--------

Edges are counted from the rising edge that takes a quad at the request port (edge 1).

===== ============================================================ ===========
Edge  Stage                                                        Level
===== ============================================================ ===========
1     request register, behind the one-quad skid register          coalescer
2     all-pairs sector compare (120 pairs of 35 bits)               coalescer
3     unique-sector select, texel-to-request map, bank sort         coalescer
4     conflict scheduler issue register, replay queue               coalescer
5     relay register toward ``u_bank3``, delay register toward
      the other banks                                               top
6     bank request register, request queue                          bank
7     tag loop: tag read, compare, hit, fill allocate, queue pop    bank
8     SRAM read (address taken at this edge)                        bank
9     way select, bank response register                            bank
10    relay register from ``u_bank3``, delay register from the
      other banks                                                   top
11    crossbar into the assembly window, texel group register       top
===== ============================================================ ===========

Latency budget
~~~~~~~~~~~~~~

A quad whose unique sectors all hit and fall one per bank is taken at edge 1 and its group
is loaded into the texel register at edge 11. ``texel_valid`` is therefore high in the 11th
cycle after the transfer cycle, against the specification's limit of 12. Every bank has
the same latency, so the four sectors of such a quad reach the crossbar together. One cycle
is spare, and any stage added later comes out of it. A quad that waits in the skid
register, shares a bank between sectors or misses is later by the cycles it waits.

Coalescer
---------

Stage 2 compares every pair of the 16 sector addresses and registers the 120 equality
bits. In stage 3 texel *i* is a request when no lower texel has the same sector. Its slot
mask holds texel *i* and every later texel with the same sector, and its bank is
``sector[3:2]``. Requests are listed per bank in texel order.

Stage 4 is the conflict scheduler. In each cycle, every bank that holds a request-queue
credit is given one request:

1. The oldest replay entry for that bank, if there is one.
2. Otherwise the lowest-texel request of the quad in the scheduler register that is
   neither issued nor queued.

The quad's remaining requests then move into the replay queue, lowest texel first, as
far as entries are free. An entry freed by an issue takes a new request from the next
cycle on, and entries written in one cycle are ordered by texel. When the quad has no
request left outside the replay queue, the next quad enters the scheduler register in the
following cycle. A quad whose requests do not all fit stays in the scheduler register and
issues from there after each bank's older replay entries, while the rest of its requests
enter the queue as entries free. Every bank therefore sees requests in quad order and, within
a quad, in texel order, and no replay size from 8 to 24 can deadlock.

A replay entry holds the full sector address, the 16-bit slot mask and the 4-bit
quad tag. The queue has ``REPLAY_ENTRIES`` entries. Trial synthesis gave 20,484 cells for the
coalescer at 8 entries and about 890 cells more for each further entry (27,701 at 16), so the
size is set to 8, the value nearest the estimate of 21,000 cells. The second test build runs
at the planned 16. A quad of one sector per bank issues in one cycle, and each further sector in one
bank costs that bank one cycle.

The request port uses a one-quad skid register, and ``req_ready`` is a register that means
the skid register will be empty. It also falls while 16 quads are in flight (from the cycle
in which it is taken to the cycle after the one in which its group is delivered, as
*Seine-TEX interface*, Request port, says) and while the top blocks requests for an
invalidation. Each taken quad gets the next 4-bit quad tag and sends its word indices to the
top's quad record FIFO, one cycle after the transfer.

Bank
----

Each bank holds a 4-way, 16-set slice with 128-byte lines of four 32-byte sectors. Tags,
the per-sector valid and pending bits and the replacement pointers are flip-flops. The data
sits in four ``fakeram7_64x256`` SRAMs, one per way, addressed by ``{set, sector}``.

A request queue of 8 entries feeds the tag loop, with its head and next entry in plain
registers. In one cycle the tag loop reads the head's set, compares the four tags, decides
hit or miss, allocates a line and a fill-table entry on a miss, updates the tag state and
pops the head, so back-to-back requests to one set never bubble. A way takes part in the
compare only while one of its sectors is valid or pending.

================================= ===========================================================
Lookup                            Result
================================= ===========================================================
tag hit, sector valid or pending  done, counted as a hit
tag hit, sector neither           fill entry allocated, sector pending, counted as a miss
tag miss                          victim chosen, tag written, the line's valid bits cleared,
                                  sector pending, fill entry allocated, counted as a miss
================================= ===========================================================

The victim is the lowest-numbered way with no valid or pending sector. When every way holds
a line, it is the first eligible way found from the set's round-robin pointer upward. A way
is eligible when no data FIFO entry names its line (it is not pinned) and none of its sectors
is pending. Each line allocation sets the pointer to the way after the victim. Hits and
sector fills of a present line leave the pointer alone.

The head stalls, with no state change, when any of these holds:

* The fill table is full (A0 stepping, whatever the lookup).
* The data FIFO is full.
* A new line is needed and no way is eligible.

Every stall term reads the state at the start of the cycle, so a fill-table entry, a FIFO
entry or a pin that is freed at an edge counts from the next cycle on. A sector's pending bit
is cleared in the cycle of its SRAM write, together with the freeing of its fill entry. Were
it cleared one edge earlier, a lookup in between could send a second L2 request for the sector.

In the A1 stepping the first term is gated so that a head whose tag hits a valid sector
proceeds with the fill table full (see Spare cells and the A1 respin).

A popped request returns a credit toward the coalescer and enters the in-order data FIFO
of 16 entries with its set, way, sector, slot mask and quad tag. The FIFO is twice as deep as
the fill table because every busy fill entry has at least one FIFO entry waiting on it. With
equal depths a full fill table would always come with a full FIFO, the head would stall on the
FIFO anyway, and the A1 change could never take effect. An entry in the data FIFO
pins its line, so a line with a looked-up request is never replaced. Requests still in the
request queue pin nothing. The FIFO head reads its way's SRAM at ``{set, sector}`` in a
cycle in which its sector is valid, its quad lies inside the top's assembly window, and no
fill writes that way. An entry written by the tag loop can be read in the next cycle. The
cycle after the read, the way select loads the response register with the sector, the
slot mask and the quad tag.

The fill table has 8 entries. Each entry is free, waiting to be sent, or sent, and holds
the set, way, sector and tag of its miss. The bank sends its oldest waiting entry toward the
L2 arbiter when it holds one of its two L2 credits. A fill is registered at the bank input
and written to its way's SRAM in the next cycle, when the sector's valid bit is set, its
pending bit cleared and the entry freed. An entry counts as sent from the cycle in which the
bank passes it toward the L2 arbiter. A fill for an entry that is not sent is dropped and
reported. A sent entry may still wait in the top before it leaves on the L2 port, which the
bank cannot see, so the top passes a bank only the fills of ids outstanding at the port
(Top).

Top
---

The top holds the crossbar and the assembly window, the quad record FIFO, the relay and
delay registers, the L2 arbiter with the credit counter, the fill register and its fan-out,
the register block with the invalidation control, the ring node, and the reset
synchronizers.

The quad record FIFO has 16 entries, one per quad tag, each holding the quad's 16 word
indices. The assembly window holds the 8 oldest quads in flight, each as 16 slots of 32 bits
with a filled mask. A response from a bank writes, for every slot in its mask, the word
that the quad's record names for that slot, into the window entry of its quad tag. The
head group leaves when all 16 slots are filled, counting the slots written in that same
cycle, so one group can leave every cycle. Leaving frees the record and the window entry,
advances the head and sends a retire pulse to the coalescer. The head tag goes to every bank
through one register, so all four banks see the same delayed head. A bank reads no sector
for a quad outside the 8 entries from that head, so responses never overrun the window.

Every bank input from the coalescer and every bank output toward the crossbar passes one
top register at edges 5 and 10. For ``u_bank3`` these are relay registers in the junction,
and for the other banks they are delay registers placed where the wires need repeaters.
The request credits from the banks take one top register on their way back.

The L2 arbiter holds a 2-entry buffer per bank and returns an L2 credit to a bank when one
of its entries leaves. It picks among banks with a buffered request in round-robin order and
sends only while its 5-bit credit counter is above zero. It marks an id outstanding when its
request leaves on the port and clears the mark at that id's fill. The fill register takes
the L2 fill port once and drives the data and entry to every bank, with the valid only to
the bank in ``l2_fill_id[4:3]`` and only for an outstanding id. A fill for any other id is
dropped there and sets STATUS.FILL_UNEXPECTED, since its request may still wait in the
buffer, or for ``u_bank3`` in its relay, with its entry already sent in the bank. The fill
for ``u_bank3`` passes one more relay register, and fill latency need not be equal between
banks. In B0 and C0 the fill and the credit reach the arbiter through registers at the port
(Speed grade B0, L2 port registers).

Invalidation
~~~~~~~~~~~~

A write of 1 to CONTROL.INVALIDATE starts the sequence below. It clears only when nothing
can still use a valid bit, because a clear that lands between a request's lookup and its
SRAM read would leave the data FIFO head waiting for a fill that never comes.

1. Busy and ``block`` are set, and the coalescer stops taking quads.
2. The controller waits 7 cycles before it trusts the idle flags. A quad taken in the last
   open cycle shows in the record FIFO two cycles later, and the bank idle flags are
   registered once more in the top.
3. It waits until the coalescer is idle, the record FIFO is empty, every bank is idle (no
   request, lookup, response or fill pending) and no L2 request is buffered, all in one
   cycle.
4. It pulses ``invalidate`` to the four banks through the same register stage as their
   other inputs. Each bank clears every valid bit and nothing else.
5. Two cycles later busy and ``block`` clear and ``req_ready`` can rise again.

Registers
---------

The block is one node on the chip's register ring. Its registers are in the core domain and
are reached through a toggle handshake from the ring node. Bit assignments and access rules
are in *Seine-TEX interface*, Registers.

====== ========= ================================================================
Offset Name      Content
====== ========= ================================================================
0      CONTROL   INVALIDATE
1      STATUS    FILL_UNEXPECTED, CREDIT_OVERFLOW, INVALIDATE_BUSY, REPLAY_FULL
2      QUADS     texel groups delivered
3      HITS      lookups that needed no fill
4      MISSES    lookups that allocated a fill
====== ========= ================================================================

Memories
--------

Each of the 16 SRAMs is a ``fakeram7_64x256`` of 64 words of 256 bits, 33.25 x 46.8 um,
with its 521 signal pins (256 read data, 256 write data, 6 address, clock, chip enable and
write enable) on its west edge on M4. It is instantiated only through ``tex_sram_64x256``.
Four per bank give 16 sets x 4 sectors x 4 ways x 32 bytes per bank and 32 KB in all. The
kit ships no behavioural model for this macro, so the project keeps its own (a synchronous
single port that writes a whole word or reads one, with the read data held otherwise). The
kit's single timing view is typical only, with a 218 ps read from the clock, and is derated
10% in sign-off. Every timing figure that rests on it is an estimate.

The SRAM output goes only to the way select and the response register, because the read
(218 ps typical, about 240 ps derated) is the longest part of that cycle. Each SRAM's pin
edge faces its bank's logic with pin-access room of at least the flow's macro halo.

Floorplan
---------

The outline is an L in a square box of side S. The notch at the north-east is S/2 wide and
0.7S tall and holds the SM's shared-memory block, so no pins sit on its two edges. The
partitions route on M1 to M6 and the top on M1 to M7, so only vertical M7 can cross a
partition and no wire crosses one east to west. Every wide bus therefore has a route of its
own along a channel or a top region.

All four banks are one master with its signal pins on its west edge. ``u_bank1``,
``u_bank2`` and ``u_bank3`` are placed R0 with their response pins at the south-west corner.
``u_bank0`` is placed MX, which puts its response pins at the north end of its west edge,
facing the open area above ``u_coalescer``. The coalescer's pins are on M4 and M6 on its
east and west edges and on M5 on its north and south edges. The bank's pins are on M4 alone,
because no mirror maps the M4 and the M6 tracks onto themselves at once and ``u_bank0`` is
mirrored.

The table gives the regions of the frozen outline, S = 442 um (see Outline side), as the
floorplan script places them from the partitions' finished abstracts.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Region
     - Place (um)
     - Content
   * - crossbar region
     - x 0-74.0, y 0-193.2
     - crossbar, assembly window, texel register, record FIFO, delay registers for
       ``u_bank1`` and ``u_bank2``, against the texel pins
   * - port strip
     - x 0-1.9, y 192.1-376.5
     - the request ports' buffers and delay cells alone, in a fenced region whose rows
       carry a tap at each end
   * - ``u_coalescer``
     - x 3.0-45.5, y 193.2-375.4
     - against the request pins, 3 um in from the edge so that the pins can be routed to it
   * - west region
     - x 45.5-74.0, y 193.2-375.4
     - the 12 um channel beside ``u_coalescer`` and 16.5 um of top logic (L2 arbiter, request
       delay registers, ``u_bank0``'s response delay); its south 30 um hold no cells
   * - open area
     - x 0-74.0, y 375.4-402.3
     - delay registers for ``u_bank0``, where its response bus turns south
   * - L2 region
     - x 0-221.0, y 402.3-442
     - L2 arbiter, credit counter, fill register, against the L2 pins
   * - south strip
     - x 74.0-220.9, y 0-36
     - ``u_bank3`` buses, under ``u_bank2``
   * - ``u_bank2``
     - x 74.0-220.9, y 36.0-152.1
     - R0
   * - ``u_bank1``
     - x 74.0-220.9, y 164.1-280.2
     - R0
   * - ``u_bank0``
     - x 74.0-220.9, y 286.2-402.3
     - MX
   * - junction
     - x 220.9-244.9, y 0-132.6
     - ``u_bank3`` relay registers, register block with the core side of the ring crossing,
       core reset distribution register
   * - ``u_bank3``
     - x 244.9-391.8, y 0-116.1
     - R0, flush on the south edge
   * - band
     - x 244.9-391.8, y 116.1-132.6
     - register access between the junction and the ring node
   * - ring region
     - x 391.8-442, y 0-132.6
     - ring node, against the ring pins
   * - notch
     - x 221-442, y 132.6-442
     - outside the outline

The two channels between the stacked banks hold no cells, and their rows carry no taps.
They are for buses alone, because buffers and logic placed there took the tracks at their
west mouths. The bank column ends at the notch, so the junction is reached only through the
south strip.

Every port of the top has a buffer or delay cell of its own at the edge, the request ports
that meet ``u_coalescer``'s pins too. Those stand in the port strip, which the tap cutter
would drop for its width, so the floorplan script makes its rows itself. No other cell may
stand there, because logic placed in the strip at the first try left the strip's gcells at
260% of their capacity. ``l2_req_valid`` is gated by the raw ``core_rst_n`` and has 450 ps
from that pin (its 1 ns bound less the 550 ps output delay), so both pins stand in the span
of the west column, on the north and on the south edge, 442 um apart. Placed by the pin
placer alone, ``l2_req_valid`` landed 160 um further east and missed the bound by 97 ps.

Placement density
~~~~~~~~~~~~~~~~~

The global placement density is set by the densest region, the crossbar region. The table
gives the cell area of each region in the routed top, with taps and filler aside, against
its row area (``scripts/region_areas.py`` on the final DEF of commit c5438de).

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 14

   * - Region
     - Rows (um2)
     - Cells (um2)
     - Use
   * - crossbar region
     - 14,039
     - 8,222
     - 58.6%
   * - west region
     - 3,947
     - 1,212
     - 30.7%
   * - south strip
     - 5,116
     - 487
     - 9.5%
   * - junction
     - 2,941
     - 217
     - 7.4%
   * - band
     - 2,260
     - 31
     - 1.4%
   * - ring region
     - 6,531
     - 231
     - 3.5%
   * - L2 region
     - 8,613
     - 160
     - 1.9%

The crossbar and the assembly window must sit against the texel pins, and they fill 59% of
the crossbar region's rows once the tree, repair and hold cells are in. A density target
below that would push crossbar logic out of the region and lengthen the response buses. At
0.75 the placer packed the region's own wiring into the gcells where the buses enter it and
the global route overflowed there. The target is therefore 0.60, the lowest that holds the
crossbar region's cells, and every other region stays far below it. The L2 region, the ring
region and the band hold few cells. Relays and port buffers go there only where a path
passes through them: the L2 arbiter and the fill register sit against the L2 pins, and the
scan-enable tree's buffers stand where their sinks are.

Bus routes
~~~~~~~~~~

* ``u_bank2`` sends its response straight west from its south-west corner into the crossbar
  region, and ``u_bank1`` from its own south-west corner into the north end of that region.
* ``u_bank0`` sends its response west into the open area, where it is registered, and then
  south through the west region into the crossbar region. M7 over ``u_coalescer`` is the
  reserve for this bus, and the routed top used almost none of it.
* Everything to and from ``u_bank3`` runs through the south strip and the junction: request
  55 wires, response 277, fill 260, L2 request 38 and control 20. The junction registers
  each of these buses once.
* The fill bus comes down the west region from the L2 region to every bank and on to the
  south strip. The L2 request buses of the four banks go up the same region.
* The issue buses of ``u_bank2`` and ``u_bank3`` leave ``u_coalescer`` at its south end and
  run down the west channel.
* The issue pins for ``u_bank0`` and ``u_bank1`` sit on the coalescer's east edge at the
  height of those banks' request pins, so their buses only cross the west channel.

Clocking
--------

``core_clk`` has one tree in each partition, built to a target insertion delay at the slow
corner of 300 ps in the bank and 280 ps within 40 ps in the coalescer, whose builds gave 253
to 301 ps with the same settings, and a tree in the top. The top's tree starts at the ``core_clk`` pin on the
south edge below the west region. It reaches each partition's clock pin earlier than the
top's own registers by that partition's insertion delay, as given by the partition's timing
view, so that registers on both sides of every partition port are clocked together. With
the farthest top registers in the L2 region some 600 um from the pin, the top's insertion
is stated as 620 ps with 70 ps either way, the spread that the floorplan runs of the 442 um
outline gave (556 to 682 ps). Registers on the block's ports are held within the sign-off skew bar
of their mean arrival. The SRAM clock pins are part of their bank's register tree, not of a
separate macro tree.

``ring_clk`` is asynchronous to ``core_clk`` and drives only the ring node in the ring
region, from its pin on the south edge of that region. In the scan shift mode both clocks
run at 100 MHz.

Crossings
~~~~~~~~~

Every signal between the domains passes a ``tex_sync`` (two flip-flops) or carries data
qualified by one. The qualified data is held from the toggle that announces it until the
other side has answered.

======================== ============= ================= ================================
Signal                   From          To                Qualified data
======================== ============= ================= ================================
``ring_req_toggle``      ring          core              write, offset, write data
``core_ack_toggle``      core          ring              read data (``core_rdata``)
``core_rst_n`` (pin)     pin           ring              none (the ring's view of a core
                                                         reset)
``ring_rst_n`` (pin)     pin           core              none (the core's view of a ring
                                                         reset)
======================== ============= ================= ================================

Each path between the domains is bounded to 1.0 ns without clock latency and has no hold
check. The destination samples the qualified data at least two of its own cycles after the
toggle has arrived, so the bound leaves more than a core cycle of margin.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and released
synchronously. ``core_rst_n`` enters ``u_core_reset_sync``, whose output is registered once
more in the top (``core_rst_dist_q``) and drives the top's logic and every partition's
``rst_n``. Each partition registers ``rst_n`` once (``rst_q``) and uses it as its
synchronous reset. ``ring_rst_n`` enters ``u_ring_reset_sync``, which drives the ring node's
synchronous reset. The kit's scan flip-flop has no asynchronous reset, so only the two reset
synchronizers use asynchronous clears. In scan mode the synchronizers are bypassed and the
tester drives the resets.

``req_ready``, ``texel_valid`` and ``l2_req_valid`` are their registers ANDed with the raw
``core_rst_n`` pin, and ``ring_out_valid`` is its register ANDed with the raw ``ring_rst_n``
pin. These four gates are the only logic between a register and a top output, and they stop
every port from the moment its reset pin falls. The effect of each reset, the minimum
lengths and the release latencies are in *Seine-TEX interface*, Resets.

Power grid
----------

The partitions carry a grid of M1 and M2 rails along the cell rows with M5 and M6 stripes,
and bring VDD and VSS out as M6 pins. The top carries the same grid in its own regions and
adds M7 straps across the whole outline, which join each partition on its M6 pins. The M7
straps over ``u_coalescer`` leave room for ``u_bank0``'s response bus (see Channel track
counts).

Static IR drop is limited to 3% of the supply per rail for the block, and the drops of the
levels add. The limit is shared as 1.5% to each partition, measured from its own supply
pins, and 1.5% to the top, from the top's supply pins to the partitions' pins and the top's
cells. For the drop analysis every SRAM counts as 6 mW, which gives 24 mW per bank and 96 mW
for the block before the cells.

The block draws about 200 mW at the typical corner (198 mW in the sign-off power run of the
first full pass, 40 mW for each bank and 7 mW for the coalescer), 280 mA on each rail at
0.7 V. The top's M7 straps are 0.544 um wide at a pitch of 10.8 um for each net, 41 of
them per net, and every strap is a supply pin along its whole length, on which the chip's M8
straps land. A bank's 57 mA thus enters over the 14 straps of each net that cross it, about
4 mA a strap, through the 4 by 7 cut V6 arrays onto its M6 pins. The M5 and M6 stripes of
the top's own regions, 5.4 um apart, leave no rail more than 2.7 um from a via stack.

Two places broke that rule in the first full pass, and the floorplan script now avoids both.
The grid's stripes end at the last via inside the notch's obstruction, so the top row of the
south leg, whose VDD rail lies on the notch edge, was cut off. That row piece is removed.
The grid's halo around the partitions equalled the rows' cut, so the rail on the halo edge of
the first row above ``u_bank3`` met no stripe over the bank's width, and the cells there saw
20 mV on VSS. The grid's halo is now 0.54 um, half the rows' cut.

The measured drops of each level and their sums are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Level
     - VDD
     - VSS
   * - top, to the partitions' pins and the top's cells
     - 1.39%
     - 1.37%
   * - ``tex_bank``, from its own pins
     - 0.57%
     - 0.41%
   * - ``tex_coalescer``, from its own pins
     - 0.21%
     - 0.19%
   * - top and bank, the worst sum
     - 1.96%
     - 1.78%

The top's figures come from the sign-off IR run on the layout of commit 8773abe, the
partitions' from their whole sign-off runs of the first full pass. The top's worst points
are the M6 pins of ``u_bank2``, fed through the V6 arrays of the straps above it.

Scan and clock gating
---------------------

Every flip-flop but the synchronizer stages is a scan flip-flop. Chains never mix clocks.
The block has 23 chains, shifted at 100 MHz.

=========================== ====== ============
Level                       Chains Clock
=========================== ====== ============
each bank                   4      ``core_clk``
``u_coalescer``             4      ``core_clk``
top core logic              2      ``core_clk``
top ring logic              1      ``ring_clk``
=========================== ====== ============

The numbering of the chains at the top's scan ports is in *Seine-TEX interface*, Top
ports.

Shift time per pattern is set by the longest chain, so the top's ``core_clk`` flip-flops
are spread over all 22 ``core_clk`` chains. Chains 0 to 19 each run through the partition
chain behind that scan input and then through a segment of top flip-flops to the scan
output, and chains 20 and 21 hold top flip-flops alone. The segments follow the partition
chains rather than lead them, so that the partitions' scan inputs stay on the top's scan
ports as in the RTL, and equivalence of the top holds at the partitions' pins. The segments
are sized so that every ``core_clk`` chain comes near the mean length, the sum of the top's
``core_clk`` scan flip-flops and the partition chains over 22, and at most 1% over it. With
the release 1.0 figures (8,369 top flip-flops, 16 bank chains of 1,060 and 4 coalescer
chains of 891) the mean is 1,313 flip-flops, against 4,185 in the top's two chains before.
Each flip-flop is stitched into the nearest chain with room, measured to the partition's
scan output pin, or for chains 20 and 21 to the scan output port, and each segment runs in
strips of alternate direction from that point. The partition chains' lengths come from the
partitions' own placements. The ring chain keeps its 102 flip-flops. The last flip-flop of
every top segment reaches its port through an AND with ``scan_en``, as the partitions' own
chains do, so the scan outputs stay low outside shift.

Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` with the test enable tied to ``scan_en``,
so that every flip-flop shifts. They are instantiated through ``tex_clock_gate`` for the
large enable groups (tag lines, request queue, data FIFO and replay entries, issue
registers, window and texel registers) and inferred by synthesis with the same cell
elsewhere.

Spare cells and the A1 respin
-----------------------------

Each level carries spare-cell groups of 3% of its own cell area. A group holds a NAND2, a
NOR2, two inverters, an AOI22, an OAI22, an XOR2, a buffer and a scan flip-flop, with a
tie cell for their inputs. Taken at the kit's x1 sizes (x2 for the buffer) a group covers
1.21 um2. The groups lie on a grid fine enough that every flip-flop has one within 25 um.
Each spare flip-flop hangs on an ungated leaf of the clock of the nearest functional
flip-flop, synchronizer stages left out, which is ``core_clk`` everywhere but in the top's ring
region, where it is mostly ``ring_clk``, because a change on the ring side would need a
flip-flop of that clock. The
clock is chosen once the flip-flops are legal, and since repair still moves them a little,
the check accepts the clock of any flip-flop within 5 um of the nearest distance. Spare
flip-flops are stitched into a scan chain of their clock in A0 with D tied, so a flip-flop
used in A1 is clocked every cycle and still scanned. After an A1 change the spares left
unused must still make up 3% of the level's cell area.

The share is judged on the finished layout, which is the one that tapes out. The spares go
in after global placement, and the cells round them grow from there by repair, the clock
tree and hold buffers, by a factor *g* per level. The groups are sized for a share *s* of
3.5% of the finished cell area, half a point over the requirement:

.. math::

   N = \left\lceil \frac{s}{1 - s} \cdot \frac{g\,A_{cells}}{1.21\ \mu m^2} \right\rceil

where *A*\ :sub:`cells` is the cell area when the spares go in. Groups are then added where a
flip-flop would lie farther than 25 um from one, and the bank adds one beside its pop
logic. The factor *g* is the finished cell area without spares over *A*\ :sub:`cells`:

================= ======================== ===== ==================================================
Level             *A*\ :sub:`cells` (um2)   *g*   Source of *g*
================= ======================== ===== ==================================================
``tex_bank``      2,494.1                  1.14  release 1.0 run, 2,834.5 um2 finished
``tex_coalescer`` 3,429.9                  1.06  release 1.0 run, 3,621.5 um2 finished
``tex_cache``     8,012.6                  1.13  first run with the crosstalk cures off, 9,012.7 um2
================= ======================== ===== ==================================================

In release 1.0 the groups were sized for the placement alone, and the finished top carried
2.79%. Its cell area grew by 2,144 um2 from placement: 1,487 um2 of buffers that the repair on
the global routes added against crosstalk on nets into and over the partitions (16,271
buffers, which no limit asks for), 519 um2 of hold buffers, 126 um2 of clock tree and 88
um2 of port delay cells. The crosstalk repair is now off, so the top's factor follows from a
run without it.

The A1 stepping adds two changes to the routed A0 databases, each within 30 gates, built
only from spares, with placement and every layer below M1 unchanged:

``tex_bank``
   With the fill table full, a head whose tag hits a valid sector proceeds. The stall term
   becomes ``fill_table_full & ~(tag_hit & sector_valid)``, about three gates. The tag
   compare's hit and sector-valid signals are the latest in the tag loop, so A0 keeps at
   least 120 ps of setup slack on every path from them through the pop to its sinks (queue
   head and next entry, credit return, data FIFO write) and places a spare group within
   10 um of the pop logic.

``tex_coalescer``
   STATUS.REPLAY_FULL becomes a sticky flag, set when the replay queue fills and cleared by
   a write of 1. A0 already carries its path: the ``status_replay_full`` output register
   (holding 0), its top register, the STATUS bit that reads 0, and the ``status_clear``
   input register. The change is a spare flip-flop with about three gates in front of it.
   Synthesis removes the A0 clear register, which nothing reads, so the A1 change takes a
   spare flip-flop for it, and the A0 coalescer's timing view gives ``status_clear`` no arc.
   The top's layout constraints therefore hold the net from its register to that pin within
   the partition's outside budget of 650 ps (Partition port budgets); the first release run
   (commit 756d05d) left it untimed, and the A1 top missed setup on it by 43.3 ps at SS.

Each change is proved equal to the patched RTL and signed off again with the same limits.
An XOR of every layer below M1 against the A0 GDS must be empty.

Speed grade B0
--------------

B0 is a full-layer stepping for a 1.1 GHz speed grade. It has A1's ports and A0's outline,
pins, floorplan, test plan and spare plan. Its RTL master, ``rtl_b0``, is the A0 RTL with
both A1 patches applied, a clock gate for each SRAM (SRAM clock gates, below) and a register
at the L2 fill and credit inputs (L2 port registers, below). Apart from that register, which
adds a cycle to every fill and credit, B0 behaves as A1 cycle by cycle, and the 11-cycle hit
latency and the peak of one quad per cycle are those of A0. B0's power over the testbench's workload run is held
to at most 193.1 mW, 10% below the 214.6 mW of its first layout.

================================= ======================== ===============================
Item                              A0 and A1                B0
================================= ======================== ===============================
``core_clk`` in ``func``          1,000 ps                 909 ps
request and texel ports           400 ps                   400 ps
L2 ports                          550 ps                   550 ps
ring ports, ``ring_clk``, shift   5 ns, 10 ns, 10 ns       the same
partition ports (*O*)             650 ps                   590 ps
static IR per rail                1.5% top, 1.5% each      1.8% top, 1.2% each partition,
                                  partition                each SRAM at 6.6 mW
================================= ======================== ===============================

The port budgets at the block's edge stay as they are, because the neighbours' delays do not
shrink with this block's grade. B0 builds from its own files, named with ``_b0`` (design
files, constraints, layout settings and sign-off configurations), in a build folder of its
own, so that no A0 or A1 input changes.

Partition port budgets at 909 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's share scales with the cycle, O = 590 ps, which leaves I = 319 ps inside. With the
terms of Partition port budgets, the top may run up to 500 um of wire to a partition output
and 430 um from a partition input, and the partition keeps 189 ps (outputs) and 259 ps
(inputs) for its own logic and wire between pin and flip-flop. The longest top wires of the
floorplan (400 um to an output, 300 um from a register to an input) stay within these
limits, and a top-internal hop has T - U - t_cq - t_su - t_clk = 689 ps for the 540 um
between the fill register and the ``u_bank3`` fill relay.

Clock-tree targets
~~~~~~~~~~~~~~~~~~

The trees are built as in A0, and their targets are A0's: insertion delay at SS of 300 ps
within 30 ps in the bank, 280 ps within 28 ps in the coalescer and 620 ps within 62 ps at
the top, and register skew of at most 30 ps in each partition and 40 ps at the top
(``core_clk``) and 40 ps for ``ring_clk``.

Layout settings
~~~~~~~~~~~~~~~

The bank keeps no reserve on the tag compare's hit and sector-valid paths, since the stall
term that the reserve was for is in B0's RTL. Repair on the routes keeps a margin where the
flow's own extraction read the finished layout better than sign-off: 25 ps at the top, on the
routes and on the detailed routes, and 20 ps on the bank's detailed routes. The bank's and the
top's detailed routes are extracted by OpenROAD's extractor, which sign-off runs, and their
port references are picked once those parasitics are read, so the flow reads the input ports
as sign-off does. The margins date from before that change and are kept. The bank's pins
are those of release 1.2, read from a pin file, because the pin placer follows the netlist
and B0's top was closed against them. The bank's global-route repair also covers the nets
of ``scan_en``, whose case analysis would otherwise keep them from repair.
The tie net of every spare group is held from repair together with the spare cells, so that
each spare input stays on its group's tie cell. At the top a spare group that would stand
over a partition after global placement goes to the nearest place beside it where its row
span is clear, since legalization would split it over the partition's sides. The top's stage
on the detailed routes swaps the delay cells at its input ports on paths with less than
5 ps of setup slack to their LVT flavor, where 5 ps of hold slack stays, and repairs no other
hold than real misses.

L2 port registers
~~~~~~~~~~~~~~~~~

The L2 inputs arrive 550 ps into the cycle, which leaves them 359 ps at 909 ps, and the
fill check of the L2 arbiter (Top, above) puts a lookup of the 32 outstanding bits between
``l2_fill_id`` and its register. With the check's register taking the port directly, as in
A0, the B0 top missed setup on those inputs in each of six layouts, by 17 to 197 ps, and the
C0 top by 42 ps (``runs/l2_fill_check.rst``). B0 therefore takes
``l2_fill_valid``, ``l2_fill_id`` and ``l2_fill_data`` into a pipe register at the port
(``u_l2_fill_port``, its data clock gated by the valid) and ``l2_req_credit`` into a
register of its own (``port_credit``), with no logic in front of either, and the arbiter
reads them there. A fill therefore reaches its bank one cycle later than in A0, and a credit
counts one cycle later, so a miss takes one more cycle and a returned credit serves a request
one cycle later. A credit beyond 31 is judged against the counter in the cycle after it
arrived.

The outstanding bits follow the port a cycle behind as well: a bit is set from the request
registers, in the cycle after its request was on the port, and cleared in the cycle after
its fill was. A fill is thus judged by the requests that had left by the cycle in which it
was on the port, as in A0, which the interface states (L2 fill port).

SRAM clock gates
~~~~~~~~~~~~~~~~

The SRAM's timing view charges 1.345 pJ on each edge of its clock whether or not ``ce`` is
high, so an idle SRAM cost B0 about 3.0 mW at 909 ps, and the 16 SRAMs some 47 mW of the
block's power over the workload run. In B0 each SRAM therefore takes its clock through a gate
of its own inside ``tex_sram_64x256``, enabled by exactly the ``ce`` of that SRAM, with the
test enable on ``scan_en`` so that the SRAMs are clocked in shift. The enable is not taken
from a cycle earlier, because the way of a read comes from the tag compare of the cycle
before. After reset every ``ce`` is low, and an SRAM sees no edge until its first access. An
assertion in the wrapper requires one edge at the SRAM in each cycle with ``ce`` high and none
in any other.

The flow hangs each SRAM's gate where A0 hangs the SRAM's own buffer. The gate is placed
beside the SRAM's clock pin and drives it through a ``BUFx6f``, sized for the 25 fF pin, and
its branch leaves the register tree through a feed buffer placed beside the driver of the
tree net that it joins. The branch climbs the tree until the SRAM pin is clocked at least
30 ps ahead of the registers' mean at SS, as in A0, so the SRAM inputs keep their hold. The
feed buffer keeps the long wire to the SRAM off the shared tree net, whose other loads would
otherwise be slowed. The SRAM pins and the gates stay out of the register skew. The tree of
the gated bank is shorter than A0's, so two ``BUFx12f`` at its root bring its insertion
delay back into 300 ps within 30 ps. The gate's
latch needs its enable about 100 ps before its own clock edge at SS, which comes about 95 ps
before the SRAM's, and that path is timed and repaired like any other.

Derivative C0
-------------

C0 is a cost-down derivative of B0 for a smaller SM. It keeps B0's function (A1's, with a
clock gate for each SRAM and the L2 port registers), ports, 909 ps cycle, 11-cycle hit latency, peak of one quad per
cycle, port budgets, IR split, pin edges, layers, channels, SLVT share, scan, clock gating and
spares, and replaces each bank's four ``fakeram7_64x256`` with one ``fakeram7_256x256``. The
partitions and the box shrink with the banks. C0 builds from its own files, named with
``_c0`` (RTL tree ``rtl_c0``, design files, constraints, layout settings and sign-off
configurations), in a build folder of its own. A0 and A1 stay equal to release 1.1 and B0
to release 1.3, file by file, by the content hashes in ``runs/``.

The memory
~~~~~~~~~~

``fakeram7_256x256`` holds a bank's 8 KB in one array of 33.25 x 84.0 um (2,793 um2), where
B0's four arrays take 6,224 um2. Its 523 signal pins lie on its west edge on M4, with
``rd_out`` over y 0 to 37 um and ``wd_in`` over y 40 to 76 um. Its view is typical only, as
the 64x256's, with the same 218 ps read, 50 ps input hold, 25 fF clock pin and 1.345 pJ per
clock edge. It stands behind its own wrapper, ``tex_sram_256x256``, with B0's clock gate,
enable (exactly ``ce``), test enable and assertion. The address is {way, set, sector}.

The view charges a 64x256's energy for each edge of an array four times its size, and the
requirements count each 64x256 at 6.6 mW at 1.1 GHz, so each 256x256 counts as the four
arrays it replaces, 26.4 mW. Neither the grid nor the power comparison with B0 then gets
easier from the count, and power is also reported without the counted term.

The shared port
~~~~~~~~~~~~~~~

In B0 a fill owns only its way's SRAM for the cycle. In C0 it owns the bank's one SRAM, so a
fill and a read of any way in the same bank cannot share a cycle. The L2 fill port has no
backpressure and the top sends each fill to one bank, so the fill keeps priority and the
data FIFO's head reads only in a cycle without a fill write in its bank. ``ce`` stays the fill
write or the read. A sector's valid bit is set at the edge of its SRAM write, so a read never
meets its own fill, and a waiting head can be passed only by the fills of misses looked up
behind it, at most the data FIFO's depth. Hit quads without conflicts see no fill, so the peak
of one quad per cycle and the 11-cycle hit latency hold. The way select after the SRAM is
gone, and stage 9 is the response register alone.

The testbench's workload has no fills in its timed phases, so it cannot show the shared
port's cost. A test of C0's own mixes hits and misses in one bank and runs the same stimulus
on B0's and C0's RTL.

Floorplans
~~~~~~~~~~

The bank's SRAM stands against its east edge, unflipped, with its pins facing west to the
logic. The response register lies beside ``rd_out`` and the fill data register beside
``wd_in``, and the response pins take the south 35% of the west edge, beside ``rd_out``. The
outline's height holds the SRAM and its halo (316 rows, 85.32 um), and its width follows
from 54% utilization. The bank has a pin plan of its own for the shorter edge, which holds the
650 pins at the M4 pitch in 62 um.

The coalescer is B0's netlist, laid out again as C0's own level at 50% utilization, with
its height and width chosen by the box (below). Its issue pins face the banks that they feed.

The top keeps A0's rule: an L in a square box of side S with the north-east notch S/2 wide
and 0.7 S tall, the same pin edges, layers and channels. S is the smallest side that holds
the partitions, the top's regions and the channels, and it takes a fifth bound besides the
four of Outline side, the west column:

.. math::

   S \ge y_{coal} + h_{coal} + h_{L2}, \quad y_{coal} = A_{crossbar} / (w_{col} + c_{west} + w_{west})

where the crossbar region below the coalescer keeps B0's area (74 x 193 um, 14,282 um2), so
that its cell density stays at B0's or below. In B0 the coalescer also had to end 27 um below
the top of ``u_bank0``, whose mirrored response pins face west there. C0 drops that opening:
``u_bank0`` stands unmirrored, so its response pins take the south end of its west edge and
face the west region some 40 um above the crossbar region, into which the bus turns south.

The west leg and the west column bind together, and the coalescer's shape is chosen to
balance them: at 645 rows its width keeps the west leg at 390.2 um, and its height leaves the
west column at 390.0 um.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Quantity
     - C0
     - B0
   * - bank, die
     - 118.96 x 87.48 um, 10,407 um2 (core 116.80 x 85.32 um)
     - 146.88 x 116.10 um, 17,053 um2
   * - coalescer, die
     - 44.66 x 176.31 um, 7,874 um2 (core 42.50 x 174.15 um)
     - 42.50 x 182.25 um, 7,746 um2
   * - w_col, c_west, w_west
     - 47.66, 12 and 16.5 um
     - 45.50, 12 and 16.5 um
   * - crossbar region
     - 76.16 x 187.65 um
     - 74.0 x 193.0 um
   * - west leg, south leg, stack, notch
     - 390.2, 371.1, 342.4 and 311.6 um
     - 441.8, 424.8, 428.3 and 407.0 um
   * - west column
     - 390.0 um (187.65 + 176.31 + 26)
     - 428.3 um with the opening (193 + 182.25 + 27 + 26)
   * - S
     - 391 um, a box of 152,881 um2
     - 442 um, a box of 195,364 um2

S is fixed at 391 um from C0's RTL freeze, commit ``a9588d5``, whose netlists the outlines
above were built from.

Two routes of the top differ from B0's. The channel between ``u_bank2`` and ``u_bank1`` ends
6 um above the notch, so wires could leave it at its east end and drop into the junction
beside the bank column, where no repeater can stand. Its east mouth is closed to the global
routes, and the buses to ``u_bank3`` keep to the south strip. ``u_bank3``'s issue and credit
relays stand with its fill relay at the south strip's west end, so that the coalescer's issue
buses reach them through the crossbar region and go on along the south strip.

Clock-tree targets of C0
~~~~~~~~~~~~~~~~~~~~~~~~

These are stated before C0's first tree. The bank is about two thirds of B0's in each
direction, and B0's bank tree came out at 247 to 268 ps before its root delay cells, so C0's
bank aims at 260 ps within 30 ps. The coalescer keeps B0's 280 ps within 40 ps.
The top's registers lie some 530 um from its clock pin in a 391 um box, against some 600 um in
B0's, so its target is 550 ps within 70 ps. Register skew stays at most 30 ps in each
partition, 40 ps at the top for ``core_clk`` and 40 ps for ``ring_clk``.

The tree stage stops outside those tolerances, and the project's own check holds each
insertion delay within 10% of its target (26, 28 and 55 ps). The first trees came out under
both partitions' floors, the bank's at 220 ps once routed and
the coalescer's at 239.9 ps after the tree stage, so each takes two ``BUFx12f`` at its root,
which move every sink alike.

Limits
~~~~~~

C0's sign-off configurations take B0's limits, with each 256x256 at 26.4 mW and goals on
the outlines and on power.

=============================== ================== =======================================
Item                            B0                 C0
=============================== ================== =======================================
bank outline                    17,053 um2         at most 11,000 um2
coalescer outline               7,746 um2          at most 8,000 um2
box                             195,364 um2        at most 160,000 um2 (S at most 400 um)
block power over the workload   at most 193.1 mW   at most 175.3 mW (B0 in release 1.3)
SRAM count in power and IR      6.6 mW a 64x256    26.4 mW a 256x256
=============================== ================== =======================================

Derived sizes and margins
-------------------------

Figures in this section follow from the kit's files and the first estimates. Those marked
as estimates rest on areas, lengths or the typical-only SRAM view and will be replaced
from synthesis and layout.

Planned sizes
~~~~~~~~~~~~~

The planned sizes come from the trial synthesis at ``REPLAY_ENTRIES`` = 8 and count logic
cells, with buffers and tie cells aside. The sign-off size check plans twice each figure.

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 20 20

   * - Level
     - Planned cells
     - Instances
     - Cells in the block
     - Sign-off plan
   * - ``tex_bank``
     - 12,000
     - 4
     - 48,000
     - 24,000
   * - ``tex_coalescer``
     - 20,500
     - 1
     - 20,500
     - 42,000
   * - ``tex_cache`` (own)
     - 44,000
     - 1
     - 44,000
     - 88,000
   * - Block
     -
     -
     - 112,500
     -

The top's own logic is larger than the first estimate of 16,000 cells because it holds the
crossbar, the assembly window, the quad record FIFO, the relay and delay registers and the
register ring.
Placement adds clock, repair and port buffers, spares and taps to every level.

Credit loops against queue depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit loop must be no longer, in cycles, than the number of entries it guards for its
consumer to send one item per cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 56 10 10

   * - Loop
     - Registers, in order
     - Length
     - Entries
   * - coalescer to bank request queue
     - issue register, top register, bank queue entry, pop and credit register, top
       register, coalescer credit input, credit counter
     - 7
     - 8
   * - bank to L2 arbiter buffer
     - bank L2 register, top buffer entry, arbiter output and credit register, bank
       credit input, bank credit counter (two more relay registers for ``u_bank3``)
     - 5 (7)
     - 2
   * - quad tags and in-flight count
     - transfer, texel register 10 edges later (its valid is the retire pulse),
       coalescer retire input, in-flight count and ``req_ready``
     - 13
     - 16

The request queue of 8 covers its 7-cycle loop with one entry to spare, so each bank can
take one request every cycle, which is the peak rate. The quad tags and record FIFO of 16
cover the 13 quads in flight at peak with 3 to spare, so a conflict-free stream is never
held by the in-flight limit. The L2 buffer of 2 lets one bank send at most two L2 requests
every 5 cycles (every 7 for ``u_bank3``). The four banks together can still give the L2 port one request per
cycle, and a bank's miss rate is bounded anyway by its 8 fill-table entries over the L2
round trip.

Assembly window
~~~~~~~~~~~~~~~

After the edge at which the head register advances, its register toward the banks, the
bank's input register, the SRAM read, the bank response register, the top's response
register and the window write follow at one edge each, so the loop is six edges long. When a long miss has let
the other banks fill the window, the head then moves once per cycle, and the first quad
beyond the old window must arrive by the time the head reaches it:

.. math::

   W \ge L_{window} = 6

The window holds W = 8 groups, 2 more than the loop needs. The record FIFO is larger than
the window because it also covers quads still in the coalescer and the banks.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every hop between two partitions passes one top register, so each partition port has a
full cycle shared between the partition's side and the top's side. Each partition's SDC
gives its ports an input and an output delay equal to the top's share *O*, leaving
*I* = T - O inside.

================= ========== ==============================================================
Term              Value      Source
================= ========== ==============================================================
T                 1,000 ps   clock period
U                 30 ps      setup uncertainty, the specification's
t_cq              100 ps     scan flip-flop clock to output at SS, the kit's tables at
                             about 3 fF
t_su              30 ps      scan flip-flop setup at SS with 20 to 80 ps slews
t_clk             60 ps      5% OCV on each side of about 600 ps of top clock insertion
                             (estimate)
d                 1.0 ps/um  repeated M4 wire at SS, BUFx4f about every 110 um (estimate
                             from the kit's SS buffer tables and the platform's layer RC,
                             0.8 ps/um on M6)
================= ========== ==============================================================

For a partition output the top's side is the wire to the top register and its setup, and
for an input it is the top register's clock-to-output and the wire:

.. math::

   O \ge t_{su} + t_{clk} + d\,L_{out}, \qquad O \ge t_{cq} + t_{clk} + d\,L_{in}

   I - U \ge t_{cq} + t_{int} \ \text{(outputs)}, \qquad I - U \ge t_{int} + t_{su} \ \text{(inputs)}

With O = 650 ps and I = 350 ps the top may run up to 560 um of wire to a partition output
and 490 um from a partition input, and the partition keeps 220 ps (outputs) and 290 ps
(inputs) for its own wire between pin and flip-flop. The longest top wires in the floorplan
are estimated below, all within the limits.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Top wire
     - Length
     - Limit
   * - ``u_coalescer`` issue outputs to the ``u_bank3`` relay
     - 340 um
     - 560 um
   * - ``u_bank0`` event outputs to the register block in the junction
     - 400 um
     - 560 um
   * - ``u_bank2`` L2 request outputs to the L2 region
     - 300 um
     - 560 um
   * - fill register to the ``u_bank2`` fill inputs
     - 300 um
     - 490 um
   * - reset distribution register to the ``u_bank0`` ``rst_n`` input
     - 300 um
     - 490 um

Without its junction relay, ``u_bank3``'s L2 credit input would be about 500 um from the
arbiter, beyond the 490 um limit, which is why the junction registers the L2 request bus
and its credit like the other ``u_bank3`` buses.

The coalescer's request inputs see the top's 400 ps input delay plus the few micrometres
from the pins, and its ``req_ready`` output feeds the top's AND gate before the 400 ps output
delay, so those ports could take 420 ps in and 450 ps out. They keep the common 650 ps, which
leaves the coalescer less time and the top more, and every partition port has the same budget
in each mode.

Top-internal hops between two top registers have T - U - t_cq - t_su - t_clk = 780 ps,
which covers the 540 um from the fill register to the ``u_bank3`` fill relay and the same
from the ``u_bank3`` L2 relay to the L2 region. The ``u_bank3`` response relay leaves about
610 ps for the crossbar after its 170 um to the crossbar region.

Flat timing of the routed top splits each failing crossing into its segments (see the run
record of flat timing). The partitions' own segments stayed within 200 ps in every group,
and the top's side overran its 650 ps where the ``u_bank3`` relays stood beside the
coalescer and where long runs were built of small repeaters. Budgets per group that gave the
top up to 810 ps were tried and taken back. The bank's faster response outputs then missed
hold at the top by the routed skew, and the top's hold repair put some 700 delay cells into
the west region's bus mouth, where the router could not finish (3,314 violations). With
least output delays of -40 ps the partitions missed hold in their own flows instead (bank
-25.1 ps, coalescer -17.7 ps at FF). The budgets above therefore stand, and the top's side
is shortened: the ``u_bank3`` relays are held in the junction and the fill relay at the
west end of the south strip (see Floorplan).

The top's port delays count from its own registers' mean clock arrival. Flat timing, which
reads the partitions as netlists, takes the same reference registers that the top's layout
chose, since a mean over the partitions' registers as well lies some 100 ps earlier. The
net into the coalescer's ``status_clear`` pin, which has no arc in the A0 view, keeps the
650 ps above from its register in the top's layout, so that the A1 clear register closes
(see Spare cells and the A1 respin).

Pin counts against edge lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pins at four track pitches give 1/0.192 + 1/0.256 = 9.1 pins/um on an east or west edge
(M4 and M6) and 1/0.192 = 5.2 pins/um on a north or south edge (M5).

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 12 32

   * - Edge and group
     - Pins
     - Needed
     - Given
     - Place
   * - top west, request
     - 610
     - 67 um
     - 140 um
     - beside ``u_coalescer``
   * - top west, texel
     - 513
     - 56 um
     - 165 um
     - beside the crossbar region
   * - top north of the west leg, L2
     - 304
     - 58 um
     - 203 um
     - above the L2 region
   * - top south, ring with its clock and reset
     - 103
     - 20 um
     - 40 um
     - below the ring region
   * - top south, core clock, core reset and test
     - 50
     - 10 um
     - 20 um
     - below the west channel and the south strip
   * - bank west
     - 650
     - 71 um
     - 110 um
     - every bank pin
   * - coalescer west
     - 610
     - 67 um
     - 140 um
     - request pins
   * - coalescer east
     - 285
     - 31 um
     - 140 um
     - issue, record, control

Channel track counts
~~~~~~~~~~~~~~~~~~~~

A vertical channel offers M3, M5 and M7 at 64.2 tracks/um, and a horizontal channel M2 (7
tracks per row), M4 and M6 at 62.4 tracks/um. Wire counts come from the port widths.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 46 10

   * - Channel
     - Width
     - Tracks
     - Busiest wires
     - Use
   * - west channel, at the south end of ``u_coalescer``
     - 12 um
     - 771
     - fill 261, L2 requests of ``u_bank2`` and ``u_bank3`` 76, their issue buses 110,
       control of ``u_bank0`` and ``u_bank1`` 40, about 490
     - 64%
   * - west channel, at the south end of ``u_bank0``
     - 12 um
     - 771
     - fill 263, L2 requests 4 x 38, control of ``u_bank0`` 20, about 435
     - 56%
   * - ``u_bank2`` to ``u_bank1``
     - 12 um
     - 749
     - no bus
     - 0%
   * - ``u_bank1`` to ``u_bank0``
     - 6 um
     - 374
     - no bus
     - 0%
   * - south strip
     - 16 um
     - 998
     - ``u_bank3`` request 55, response 277, fill 260, L2 38, control 20, about 650
     - 65%
   * - band above ``u_bank3``
     - 11.8 um
     - 736
     - register access and its crossing, 44
     - 6%
   * - M7 over ``u_coalescer``
     - 39 um
     - 609
     - ``u_bank0`` response 277
     - 45%

The M7 column over ``u_coalescer`` shares its tracks with the top's M7 supply straps, which
must therefore take less than half of them there. With ``u_bank0`` placed R0 and a 6 um
west channel, the cut at ``u_bank0``'s south end would carry the fill bus, ``u_bank0``'s
response, three L2 request buses and bank control, about 670 wires against 385 tracks.
The two plain channels between banks carry no bus and stay as routing reserve. The counts
are those of the first estimate (16 um strip, 12 um west channel). The track use of the
routed top, region by region, is in the top's floorplan record in ``runs/``.

Outline side
~~~~~~~~~~~~

The bank and coalescer areas follow from their cell areas and utilizations, with the SRAMs
counted in the bank's:

.. math::

   A_{bank} = \frac{4 A_{sram} + A_{cells,bank}}{0.54}, \quad
   w_{bank} = \frac{A_{bank}}{h_{bank}}, \quad
   w_{col} = 3\ \mu m + \frac{A_{cells,coal}/0.50}{h_{coal}}

where the bank height is set by two SRAMs stacked with their halos and the coalescer height
by the request pins. S is the smallest side that satisfies all four bounds:

.. math::

   S \ge 2\,(w_{col} + c_{west} + w_{west} + w_{bank})

   S \ge w_{col} + c_{west} + w_{west} + 2\,w_{bank} + w_{junction} + w_{ring}

   S \ge h_{strip} + 3\,h_{bank} + c_{21} + c_{10} + h_{L2}

   S \ge (h_{bank} + 6\ \mu m)/0.3

The first is the west leg, which must hold the west column, the west channel, the west
region and a bank left of the notch. The second is the south leg, the third the west leg's
stack, and the fourth keeps ``u_bank3`` under the notch with a 6 um band above it.

The top's regions are sized by the global routes of the top (see the floorplan record in
``runs/``). At the first estimate the crossbar region was 42 um wide, the west column's
logic shared the 12 um west channel, and the south strip was 16 um. The route of that
floorplan left 51,328 tracks over capacity where the buses from the north and from
``u_bank1`` enter the crossbar region and at the mouths of the channels between the banks.
A 16.5 um west region beside the west channel widens the crossbar region to 74 um and gives
those buses an entry of 28.5 um, whose south 30 um hold no cells. With it the route left
9 tracks over capacity or fewer.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Quantity
     - Value
     - Status
   * - A_sram
     - 1,556 um2
     - kit
   * - A_cells,bank and A_bank
     - 2,067 um2 of synthesized cells, 17,053 um2
     - synthesized
   * - h_bank and w_bank
     - 116.10 um and 146.88 um
     - placed
   * - A_cells,coal and h_coal
     - 2,959 um2 of synthesized cells, 182.25 um
     - synthesized
   * - w_col
     - 45.5 um
     - placed
   * - c_west, c_21 and c_10
     - 12, 12 and 6 um
     - chosen
   * - w_west
     - 16.5 um
     - from the top's routes
   * - w_junction, w_ring, h_strip and h_L2
     - 24, 33, 36 and 26 um
     - from the top's routes (the ring and L2 regions at their least)
   * - the four bounds
     - 441.8, 424.8, 428.3 and 407.0 um
     - placed
   * - S
     - 442 um, a box of 195,364 um2
     - fixed at RTL freeze

The west leg binds, so the ring region and the L2 region take the slack (50.2 um and
39.7 um). The bank height stays within 0.3 S - 6 um = 126.6 um.

RTL freeze
~~~~~~~~~~

The RTL of every level is frozen as it stands at commit ``026a730``, which the layouts of
this outline were built from. From then on an RTL change needs a reason from a sign-off
report, a review finding or a failing test, and the outline above stays fixed.

Reference model
---------------

``model/tex_model.py`` gives, for a sequence of quads and a memory function, each quad's 16
expected texel words, its unique sectors and per-bank requests with slot masks, the cycle in
which the scheduler issues each request for a given ``REPLAY_ENTRIES``, and each request's
hit or miss in its bank. ``python3 model/tex_model.py --selftest`` checks it on hand-worked
cases and exits with 1 if any differs.

The model leaves out the timing that the banks and the top add. Its issue cycles assume a
credit for every bank at all times and quads reaching the scheduler back to back, so they
hold only while no credit, window or in-flight limit binds. Its cache completes each fill at
the lookup and never pins a line or holds a sector pending, so it skips none of the ways
that the block must skip. Its hit and miss counts equal the block's whenever no tag miss
finds the way named by the round-robin pointer pinned or pending, and it says nothing about
stalls, the fill table or the difference between A0 and A1.
