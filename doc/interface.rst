Seine-TEX interface
===================

Seine-TEX takes quads on a valid/ready request port and delivers texel groups on a port
without backpressure, both on its west edge. It reaches L2 over a credit-based request port
and a fill port, and it is configured over the chip's register ring. The structure behind
the ports, the pipeline and the latency budget are in *Seine-TEX specification*. All
core-domain signals are sampled at the rising edge of ``core_clk``, and a cycle is a
``core_clk`` cycle unless it is called a ring cycle.

Top ports
---------

============================ ==== ===== ======= ===== ==================================
Port                         Dir  Width Clock   Edge  Use
============================ ==== ===== ======= ===== ==================================
``core_clk``                 in   1             south core clock, 1.0 GHz
``ring_clk``                 in   1             south ring clock, 100 MHz, asynchronous
``core_rst_n``               in   1     async   south core reset, active low
``ring_rst_n``               in   1     async   south ring reset, active low
``req_valid``                in   1     core    west  a quad is offered
``req_ready``                out  1     core    west  the block can take a quad
``req_sector``               in   560   core    west  16 sector addresses of 35 bits
``req_word``                 in   48    core    west  16 word indices of 3 bits
``texel_valid``              out  1     core    west  a texel group is delivered
``texel_data``               out  512   core    west  16 texel words of 32 bits
``l2_req_valid``             out  1     core    north one L2 request
``l2_req_sector``            out  35    core    north sector address of the request
``l2_req_id``                out  5     core    north {bank, fill entry}
``l2_req_credit``            in   1     core    north one L2 request credit returned
``l2_fill_valid``            in   1     core    north one sector fill
``l2_fill_id``               in   5     core    north id of the request being filled
``l2_fill_data``             in   256   core    north the sector
``ring_in_valid``            in   1     ring    south packet present
``ring_in_write``            in   1     ring    south 1 for a write
``ring_in_ack``              in   1     ring    south acknowledge from an earlier node
``ring_in_addr``             in   12    ring    south node [11:5] and offset [4:0]
``ring_in_data``             in   32    ring    south write data or earlier read data
``ring_out_*``               out  47    ring    south the same five fields, forwarded
``ring_node_id``             in   7     static  south this node's ring address
``scan_en``                  in   1             south scan shift enable
``scan_mode``                in   1             south test mode, bypasses reset
                                                      synchronizers
``scan_in``                  in   23            south chain inputs
``scan_out``                 out  23            south chain outputs
============================ ==== ===== ======= ===== ==================================

Slot *s* of a quad (0 to 15) is ``req_sector[35s+34:35s]`` with ``req_word[3s+2:3s]``, and
its texel is ``texel_data[32s+31:32s]``. North means the north edge of the west leg.
``scan_in[4b+k]`` and ``scan_out[4b+k]`` carry chain *k* of ``u_bank``\ *b* followed by a
segment of the top's core logic, chains 16 to 19 carry ``u_coalescer``'s the same way, 20 and
21 hold the top's core logic alone and 22 the top's ring logic. The chains and their lengths
are given in *Seine-TEX specification*, Scan and clock gating. In the functional mode
``scan_en`` and ``scan_mode`` are 0.

Request port
~~~~~~~~~~~~

A quad is taken in every cycle in which ``req_valid`` and ``req_ready`` are both 1. The
block places no condition on ``req_valid`` or the data in other cycles. ``req_ready`` is 0
while the skid register holds a quad, while 16 quads are in flight (from the cycle in which
it is taken to the cycle after the one in which its group is delivered), during an
invalidation and from the moment ``core_rst_n`` falls. For quads whose unique sectors all
hit and fall one per bank, ``req_ready`` stays 1 and one quad is taken every cycle. Each
taken quad is given the next 4-bit quad tag, starting at 0 after reset.

Texel port
~~~~~~~~~~

``texel_valid`` is 1 for exactly one cycle per taken quad, with the quad's group on
``texel_data`` in that cycle. Groups leave in the order their quads were taken. Texel *s* is
word ``req_word[s]`` (bits [32w+31:32w] of the sector) of the fill of ``req_sector[s]`` that
its request's lookup found or allocated. The port has no backpressure. The latency of a
conflict-free hit quad is given in *Seine-TEX specification*, Latency budget.

L2 request port
~~~~~~~~~~~~~~~

``l2_req_valid`` is 1 for one cycle per request, with the full 35-bit sector address on
``l2_req_sector`` and ``{bank, fill entry}`` on ``l2_req_id``. The block sends a request
only while it holds a credit. Its credit counter is 0 after reset and counts one credit for
every cycle in which ``l2_req_credit`` is 1. The L2 side grants its buffer depth after reset
and one credit for each request it frees. The counter falls by one in the cycle before a
request leaves and holds at most 31, so a credit that it takes in a cycle in which it is 31
and does not fall is dropped and sets STATUS.CREDIT_OVERFLOW. In B0 and C0 the credit and
fill inputs pass a register at the port first (*Seine-TEX specification*, Speed grade B0),
so the counter takes a credit, and the block judges a fill, in the cycle after the one in
which the port carried it; what counts as outstanding is unchanged.

Every lookup that allocates a fill sends exactly one request, so at a quiet point MISSES
equals the number of requests sent. A sector has at most one request outstanding in its
bank, an id is used again only after its fill has arrived, and at most 32 requests (8 per
bank) are outstanding. Requests of one bank leave in the order of their lookups. The order
between banks is free (the top picks among them in round-robin order).

Credits and ids are separate. A credit stands for a slot of the L2 side's request buffer,
and an id for a fill-table entry. The L2 side may return a request's fill before it frees
that request's buffer slot, and the block may then send a new request with the same id
while the slot is still held. The L2 side must therefore count its credits by slots and
accept an id again as soon as that id's fill has been sent.

L2 fill port
~~~~~~~~~~~~

``l2_fill_valid`` is 1 for one cycle per fill, with the id of its request and the 256-bit
sector, word *w* at bits [32w+31:32w]. A fill may arrive in any cycle after the one in which
its request was sent, in any order, at most one per cycle. A fill whose id has no outstanding
request is dropped and sets STATUS.FILL_UNEXPECTED.

Register ring
~~~~~~~~~~~~~

The ring carries one packet at a time, and the ring master sends a packet only after the
previous one has come back. A node serves a packet when ``ring_in_valid`` is 1 and
``ring_in_addr[11:5]`` equals ``ring_node_id``, and the register offset is
``ring_in_addr[4:0]``.

* A packet for another node is forwarded unchanged one ring cycle later. Every field of
  ``ring_out_*`` follows ``ring_in_*`` one ring cycle later while the node serves nothing.
* A packet for this node is taken at the ring edge at which it is present. The node drives
  ``ring_out_valid`` to 0 while it holds the packet and then forwards it for one ring cycle
  with ``ack`` 1 and ``write`` and ``addr`` unchanged. ``data`` is the register's value for
  a read and the write data as received, all 32 bits, for a write, or 0 when the defined
  value applies (see Ring access during a core reset). The incoming ``ack`` is ignored.
* A packet taken at ring edge *a* is forwarded in the ring cycle after edge *f*. A normal
  access has f = a + 6 or a + 7, and every packet for this node has f - a of at most 7.
* A packet for this node that arrives while the node holds another is forwarded unchanged.

Partition ports
---------------

Every partition input goes straight into a flip-flop and every partition output comes
straight from one. A "pulse" is 1 for one cycle per event. The top connects each bank
through one top register in each direction (a relay register in the junction for
``u_bank3``), so each partition port has its own cycle.

``tex_coalescer``
~~~~~~~~~~~~~~~~~

========================= ==== ===== =========================================================
Port                      Dir  Width Use
========================= ==== ===== =========================================================
``core_clk``              in   1     core clock
``rst_n``                 in   1     synchronous reset from the top's distribution register
``scan_en``               in   1     clock-gate test enable
``scan_in``               in   4     chains 16 to 19
``scan_out``              out  4     chains 16 to 19 (stitched in layout)
``req_valid``             in   1     top pin
``req_sector``            in   560   top pin
``req_word``              in   48    top pin
``req_ready``             out  1     ready register, ANDed with ``core_rst_n`` in the top
``block``                 in   1     1 while an invalidation holds requests back
``quad_retire``           in   1     pulse, one texel group delivered
``rec_valid``             out  1     pulse, one per taken quad, in order
``rec_word``              out  48    that quad's word indices
``issue_valid``           out  4     pulse per bank *b* at bit *b*, one request
``issue_addr``            out  132   bank *b* at [33b+32:33b], ``{tag, set, sector}``
``issue_mask``            out  64    bank *b* at [16b+15:16b], slot mask
``issue_quad``            out  16    bank *b* at [4b+3:4b], quad tag
``issue_credit``          in   4     pulse per bank, one request-queue entry freed
``idle``                  out  1     skid, stages 1 to 4 and replay queue all empty
``status_replay_full``    out  1     A1 sticky replay-full flag, 0 in A0
``status_clear``          in   1     pulse, write of 1 to STATUS.REPLAY_FULL (unused in A0)
========================= ==== ===== =========================================================

Each bank starts with 8 credits after reset. The coalescer issues to a bank only with a
credit and spends one per request.

``tex_bank``
~~~~~~~~~~~~

========================= ==== ===== =========================================================
Port                      Dir  Width Use
========================= ==== ===== =========================================================
``core_clk``              in   1     core clock
``rst_n``                 in   1     synchronous reset from the top's distribution register
``scan_en``               in   1     clock-gate test enable
``scan_in``               in   4     chains 4b to 4b+3
``scan_out``              out  4     chains 4b to 4b+3 (stitched in layout)
``req_valid``             in   1     pulse, one request from the scheduler
``req_addr``              in   33    ``{tag, set, sector}``
``req_mask``              in   16    slot mask
``req_quad``              in   4     quad tag
``req_credit``            out  1     pulse at each pop, one request-queue entry freed
``window_head``           in   4     quad tag of the top's oldest group, as delayed
``resp_valid``            out  1     pulse, one sector read
``resp_data``             out  256   the sector
``resp_mask``             out  16    slot mask of its request
``resp_quad``             out  4     quad tag of its request
``fill_valid``            in   1     pulse, a fill for this bank
``fill_entry``            in   3     fill-table entry, ``l2_fill_id[2:0]``
``fill_data``             in   256   the sector
``l2_valid``              out  1     pulse, one L2 request
``l2_addr``               out  33    ``{tag, set, sector}`` of the missing sector
``l2_entry``              out  3     its fill-table entry
``l2_credit``             in   1     pulse, one slot of the top's L2 buffer for this bank freed
``invalidate``            in   1     pulse, clear every valid bit (sent only while idle)
``idle``                  out  1     request queue, data FIFO, response and fill table empty
``hit_event``             out  1     pulse, one lookup that needed no fill
``miss_event``            out  1     pulse, one lookup that allocated a fill
``fill_unexpected``       out  1     pulse, a fill for an entry that was not sent (dropped)
========================= ==== ===== =========================================================

A bank starts with 2 L2 credits after reset. Its data FIFO head reads a sector only for a
quad tag *q* with (q - ``window_head``) mod 16 < 8. The top drives ``fill_valid`` only for
the bank in ``l2_fill_id[4:3]``.

Registers
---------

Registers are 32 bits wide at offsets 0 to 4 of this node. Offsets 5 to 31 read 0 and
ignore writes, and bits not listed read 0 and ignore writes. Reads have no side effect.
Every register is in the core domain and is 0 after a core reset.

====== =========== ====== ========================================================
Offset Name        Access Content
====== =========== ====== ========================================================
0      CONTROL     RW     bit 0 INVALIDATE
1      STATUS      mixed  sticky flags and the invalidation state
2      QUADS       RO     texel groups delivered, wrapping at 2\ :sup:`32`
3      HITS        RO     lookups that needed no fill, wrapping
4      MISSES      RO     lookups that allocated a fill, wrapping
====== =========== ====== ========================================================

=========== ===== =================== ===============================================
Register    Bit   Name                Behaviour
=========== ===== =================== ===============================================
CONTROL     0     INVALIDATE          a write of 1 starts an invalidation, a write of 0
                                      does nothing, reads 1 until it is complete
STATUS      0     FILL_UNEXPECTED     set by a dropped fill, a write of 1 clears it
STATUS      1     CREDIT_OVERFLOW     set by a dropped credit, a write of 1 clears it
STATUS      2     INVALIDATE_BUSY     reads as CONTROL.INVALIDATE, read only
STATUS      3     REPLAY_FULL         A0 reads 0. A1 sets it in every cycle in which
                                      the replay queue is full, and a write of 1
                                      clears it (see Steppings)
=========== ===== =================== ===============================================

A sticky bit that is set and cleared in the same cycle stays set. A write of 1 to
CONTROL.INVALIDATE while an invalidation runs has no further effect.

A read of QUADS, HITS or MISSES counts every group delivered and every lookup made before
the ring edge at which the node took the packet. Events after that edge may or may not be
counted. Each request counts once, as a hit or a miss, at its lookup. HITS includes lookups
of a sector whose fill is still outstanding.

Requests that meet
------------------

The outcome where requests meet on one address or resource is given below. Where the
outcome is free, that is stated, and a testbench must accept every allowed outcome.

Texels on one sector
~~~~~~~~~~~~~~~~~~~~

Texels of one quad with equal sector addresses form one request, with one lookup, one
count in HITS or MISSES and at most one L2 request. Every such texel gets its own word of
that sector.

Several sectors of one quad in one bank reach the bank one per cycle in texel order, after
the bank's older replay entries. Requests of different quads to one bank are looked up in
quad order. The first lookup of an absent sector allocates its fill and counts a miss. Later
lookups of that sector count hits, whether the fill has arrived or not, and send no second L2
request while the first is outstanding.

Hit to a pending sector
~~~~~~~~~~~~~~~~~~~~~~~

A lookup that finds its sector pending counts a hit and waits in the bank's data FIFO
until the fill has been written, then reads the filled data. The data FIFO is in order, so
later requests in that bank wait behind it. Other banks go on reading until their next quad
lies 8 quads past the oldest undelivered group.

Fill and read on one way
~~~~~~~~~~~~~~~~~~~~~~~~

A fill and a read of the same way's SRAM in one cycle are never both done. The fill writes
and the read takes place in a later cycle. A read of the sector being filled starts at the
earliest in the cycle after the write and returns the filled data.

Replacement against queued requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only looked-up requests pin a line, so a line can be replaced while requests to it still
wait in the bank's request queue. Such a request later misses, counts a miss and fetches its
sector again. A line with a looked-up request that has not yet read its sector is never
replaced, and a miss that finds every way pinned or pending waits until one frees. The
victim of a miss is the lowest way holding no valid or pending sector, otherwise the first
way that is neither pinned nor pending, searched upward from the set's round-robin pointer.
The pointer moves to the way after each new line's way.

Full fill table
~~~~~~~~~~~~~~~

With all 8 fill-table entries of a bank in use, A0 stops that bank's lookups until an entry
frees. A1 lets a lookup that hits a valid sector proceed. Data, counts and order are the
same in both steppings, and only timing differs.

Invalidation against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An invalidation blocks the request port, lets every quad already taken deliver its group,
clears every valid bit of the four banks, and opens the port again. Quads taken before the
clear are looked up against the contents before it, and quads taken after see every sector
absent.

* Every quad taken before the port closes delivers its group.
* A quad taken before the write packet reached this node is looked up before the clear.
* A quad taken after the write to CONTROL has come back acknowledged, or after a read has
  returned CONTROL.INVALIDATE as 0 following that write, is looked up after the clear.
* For a quad taken between these points either outcome is allowed.
* The port takes no quad from the third cycle after the core-side write until the clear has
  been sent to the banks, and CONTROL.INVALIDATE reads 1 over that time.

Fills, credits and ring packets go on as usual during an invalidation.

Ring access during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node watches its synchronized view of ``core_rst_n``, which lags the pin by 2 or 3
ring cycles, from the packet's arrival until the end of a 3-ring-cycle hold after it has
captured the core's answer. A packet for which the view shows a core reset is forwarded with
data 0 and ``ack`` 1, and a write in it may or may not have taken effect. With *a* and *f* as in
Register ring:

* If ``core_rst_n`` was 1 from 3 ring cycles before *a* until *f*, the data is the
  register's value.
* If ``core_rst_n`` was 0 at any time from *a* until 3 ring cycles before *f*, the data is 0.
* Otherwise the data is either the register's value or 0, and never a mixture.

A packet that arrives while the view shows the reset is answered at once (f = a), and a
packet whose wait for the core is cut by a reset is forwarded in the ring cycle after the
view shows it. A reset that the view first shows during the hold does not shorten it, and
the packet leaves with data 0.

Ring reset during an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet that the node holds when ``ring_rst_n`` falls is lost and never forwarded, and the
ring master must send it again. A core-side access already started completes, so a write in
it may or may not have taken effect. Its read result is dropped. The core domain and its
registers are not touched.

Order that is free
~~~~~~~~~~~~~~~~~~

The order of L2 requests between banks, the order and latency of fills, and the cycle in
which each bank delivers its sectors of a quad are free. The order of texel groups, of each
bank's lookups and of each bank's L2 requests is fixed as above.

Resets
------

Both resets are asserted asynchronously and released synchronously inside. No port accepts
a transfer while the logic behind it is in reset. ``req_ready``, ``texel_valid`` and
``l2_req_valid`` are 0 from the moment ``core_rst_n`` falls, and ``ring_out_valid`` is 0 from
the moment ``ring_rst_n`` falls, until their logic has left reset.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears every core-domain state. The cache becomes empty, every quad taken and
not delivered is lost (no group for it is delivered after the reset), the L2 credit counter
returns to 0, the counters and STATUS return to 0 and a running invalidation ends. The L2
side must be reset with the block, so no fill or credit for a request made before the reset
may arrive after it. The ring domain keeps running: packets for other nodes are forwarded and
packets for this node are answered as in Ring access during a core reset.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears the ring node and loses the packet it holds or is forwarding. Core
traffic goes on untouched, and CONTROL, STATUS and the counters keep their values because
they are core-domain state.

Both resets
~~~~~~~~~~~

With both resets asserted the block is cleared as for each alone. Their releases are
independent and may come in either order. A ring access to this node is answered with the
defined value until the ring's view of the core reset has released.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Minimum time low, with both clocks running
     - Set by
   * - ``core_rst_n``
     - 64 core cycles and 5 ring cycles
     - 3 core edges to clear the core, up to 4 ring cycles for the ring's view
   * - ``ring_rst_n``
     - 5 ring cycles and 8 core cycles
     - 1 ring edge to clear the ring node, up to 4 core cycles for the core's view

A core reset reaches every core register within 3 edges of the pin falling, after the
synchronizer's asynchronous clear: the distribution register, the partition's reset register
and the register itself. The ring side must see it through its two-stage synchronizer, which
takes up to 3 ring cycles with one for resolution, and then answers from that view for at
least one more ring cycle. 5 ring cycles cover this with one to spare, and 64 core cycles
exceed the 50 that they amount to at the nominal clocks. A ring reset reaches the ring node
at its next ring edge. The core side must see it through its own synchronizer so that it
ignores the handshake during the reset, which takes up to 4 cycles with resolution and one
cycle to act, doubled to 8.

Release latencies
~~~~~~~~~~~~~~~~~

R1 is the first rising edge of a domain's clock after its reset pin rises, and R2, R3 and
so on are the following edges. One cycle is allowed for the synchronizer to resolve, so
every latency below holds whichever way it resolves.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Port
     - First cycle that may carry a transfer
     - Clock
   * - ``l2_req_credit``
     - the cycle that begins at R4
     - ``core_clk``
   * - ``l2_fill_*``
     - none before a request has been sent after the release
     - ``core_clk``
   * - ``req_valid`` and ``req_ready``
     - ``req_ready`` rises by itself in the cycle that begins at R5 or R6
     - ``core_clk``
   * - ``ring_in_*``
     - the ring cycle that begins at R3
     - ``ring_clk``

The top's core logic leaves reset at R4 or R5 and the partitions at R5 or R6. A ring packet
for this node taken before the ring's view of the core reset has released (2 or 3 ring
edges after ``core_rst_n`` rises) is answered with data 0 and ``ack`` 1.

Steppings
---------

A0 and A1 have the same ports, pins and registers. They differ in two places only.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - A0
     - A1
   * - full fill table
     - every lookup of that bank waits
     - a lookup that hits a valid sector proceeds
   * - STATUS.REPLAY_FULL
     - reads 0
     - set when the replay queue fills, cleared by a write of 1

Full fill table in A1
~~~~~~~~~~~~~~~~~~~~~

With all 8 fill-table entries in use, the head of the request queue is looked up when its
tag hits and its sector is valid. A head that misses, or that hits a sector whose fill is
still outstanding, waits until an entry frees, and the lookups behind it wait too because
the queue is in order. Data, counts and the order of lookups are as in A0.

Replay-full flag in A1
~~~~~~~~~~~~~~~~~~~~~~

Only the coalescer changes. The top already reads ``status_replay_full`` as STATUS bit 3
and turns a ring write of 1 to that bit into a ``status_clear`` pulse, so its logic and
layout are the same in both steppings.

The coalescer's flag register loads 1 at the end of every cycle in which all
``REPLAY_ENTRIES`` entries of the replay queue are valid, and otherwise keeps its value
until a clear. ``status_clear`` is 1 in the cycle after the core-side write and is
registered at the coalescer input, so the flag clears at the second edge after that write.
If the queue is full in the cycle of the clear, the flag stays set and never reads 0 in
between.

A quad taken at edge *T* while the coalescer is idle, with *k* distinct sectors in one bank,
issues one of them directly and offers the other *k* - 1 to the queue. With *k* - 1 at least
``REPLAY_ENTRIES`` the queue is full from edge *T* + 3, together with the quad's first issue,
and ``status_replay_full`` is 1 from edge *T* + 4. Quads with one sector in each bank, at
most 8 of them in flight, never use the queue. Over the ring, a STATUS read returns the flag
as set when the flag was set before the ring edge at which the node took the packet. A flag
set after that edge may or may not be seen, as for the counters.
