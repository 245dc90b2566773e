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

``core_clk`` runs at 1.0 GHz in A0 and A1 and at 1.1 GHz (909 ps) in the B0 speed grade, and
``ring_clk`` at 100 MHz, asynchronous to each other. Both must run while either reset is
asserted. Otherwise ``ring_clk`` may stop while the node holds no packet. In the scan shift
mode both run at 100 MHz. The clock pins are on the south edge, ``core_clk`` at x = 59.9 um
and ``ring_clk`` at x = 400.7 um (pin left edges, from the abstract of the A0 top laid out with
the L2 fill check, commit 5f334bc).

Each timing view gives the clock insertion delay from the clock pin to the level's own
registers, as its earliest and latest clock tree path. The chip's tree must balance its
other sinks against these. The figures are for a rising clock with a 20 ps transition at the
pin, read from the views that ``make handoff`` built from the layouts of commit 5f334bc, whose
partitions are those of the release run of commit da48e4c. The A1 views give the same figures
at every level. A partition's figures start at its own clock pin.

============ ================= ============ ============ ============
Clock        Level             slow (ps)    typical (ps) fast (ps)
============ ================= ============ ============ ============
``core_clk`` block             438 to 581   327 to 425   261 to 335
``ring_clk`` block             319 to 336   236 to 249   187 to 198
``core_clk`` ``tex_bank``      188 to 318   143 to 231   116 to 180
``core_clk`` ``tex_coalescer`` 244 to 285   179 to 208   141 to 165
============ ================= ============ ============ ============

The spread on ``core_clk`` at the block includes the partitions' clock pins, which the top's
tree reaches earlier than its own registers by each partition's insertion delay, and the
routed skew of the top's own registers (45.7 ps at SS), which is above the top tree's
own 40 ps target and listed as open. The slow view of the block gives ``core_clk`` a
minimum period of 972.2 ps.

The B0 views, from the layouts of commit 09192f4 (the top with the L2 port registers, the
partitions of release 1.3), give these figures on the same terms:

============ ================= ============ ============ ============
Clock        Level             slow (ps)    typical (ps) fast (ps)
============ ================= ============ ============ ============
``core_clk`` block             511 to 632   364 to 462   280 to 363
``ring_clk`` block             323 to 349   239 to 261   190 to 208
``core_clk`` ``tex_bank``      196 to 293   138 to 212   104 to 167
``core_clk`` ``tex_coalescer`` 242 to 281   177 to 204   138 to 160
============ ================= ============ ============ ============

The routed skew of the B0 top's own registers is 38.2 ps at SS, within the 40 ps target. The
slow view of the B0 block gives ``core_clk`` a minimum period of 896.2 ps and ``ring_clk`` one
of 737.8 ps, against the 909 ps and 10 ns cycles. Its port
budgets are A0's: 400 ps outside on the request and texel ports, 550 ps on the L2 ports and
5 ns on the ring ports, because the neighbours' delays do not shrink with the grade.

The C0 views, from the layouts of commit 74e0a91 (the top with the L2 port registers, the
partitions built from release 1.4's sources), give these figures on the same terms:

============ ================= ============ ============ ============
Clock        Level             slow (ps)    typical (ps) fast (ps)
============ ================= ============ ============ ============
``core_clk`` block             472 to 578   340 to 420   265 to 330
``ring_clk`` block             298 to 313   219 to 230   173 to 182
``core_clk`` ``tex_bank``      160 to 236   115 to 170   88 to 133
``core_clk`` ``tex_coalescer`` 277 to 313   200 to 229   154 to 182
============ ================= ============ ============ ============

The routed skew of the C0 top's own registers is 27.6 ps at SS, within the 40 ps target. The
slow view of the C0 block gives ``core_clk`` a minimum period of 904.6 ps and ``ring_clk`` one
of 689.6 ps, against the 909 ps and 10 ns cycles, and its port budgets
are B0's.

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

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Ports
     - Span (um, from the lower-left corner)
   * - west
     - M4, M6
     - ``req_valid``, ``req_ready``, ``req_sector``, ``req_word``
     - y 194.4 to 352.5
   * - west
     - M4, M6
     - ``texel_valid``, ``texel_data``
     - y 3.1 to 165.0
   * - north of the west leg
     - M5
     - ``l2_*``
     - x 60.2 to 116.4
   * - south
     - M5
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, ``core_clk``, ``core_rst_n``
     - x 45.5 to 244.7
   * - south
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
     - x 393.9 to 410.4
   * - east of the south leg
     - none
     -
     -
   * - the two notch edges
     - none
     -
     -

The spans are read from the abstract of the A0 top laid out with the L2 fill check (commit
5f334bc), pin edge to pin edge. The pin placer places the top's pins within their spans
from the netlist, so against release 1.1 the ``texel_*`` pins reach 18.9 um lower, the
``l2_*`` span ends 4.6 um shorter and ``ring_clk`` stands 3.2 um further east.

C0 outline and pins
~~~~~~~~~~~~~~~~~~~

C0 keeps the same rule in a box of S = 391 um (152,881 um2), so its notch is 195.5 um wide
and 273.7 um tall, and it routes on M1 to M7 as the others do. It is laid out for a smaller
SM, whose floorplan must take its outline and pins: a C0 block does not drop into the
floorplan of A0, A1 and B0. Its pins keep their edges and layers at C0's own positions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Ports
     - Span (um, from the lower-left corner)
   * - west
     - M4, M6
     - ``req_valid``, ``req_ready``, ``req_sector``, ``req_word``
     - y 188.9 to 308.5
   * - west
     - M4, M6
     - ``texel_valid``, ``texel_data``
     - y 20.7 to 165.0
   * - north of the west leg
     - M5
     - ``l2_*``
     - x 61.1 to 176.6
   * - south
     - M5
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, ``core_clk``, ``core_rst_n``
     - x 47.7 to 219.0
   * - south
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
     - x 339.7 to 356.1

The spans are read from the C0 top laid out with the L2 port registers (commit 74e0a91), pin
edge to pin edge. ``core_clk`` stands at x = 56.5 um and ``ring_clk`` at x = 350.3 um. The pin
placer places the pins within their edges from the netlist, so against release 1.4 the
``texel_*`` pins reach 21.8 um lower, the ``l2_*`` span is 9.4 um longer and ``ring_clk``
stands 3.3 um further east. For the drop
analysis each of C0's four 256x256 SRAMs counts as 26.4 mW, the four 64x256 arrays that it
replaces, and C0 splits the 3% as B0 does, 1.8% to the top and 1.2% to each partition.

Power
-----

The supply pins are VDD and VSS. At the block they are its M7 straps (42 VDD and 41 VSS
shapes in the abstract), which the chip's grid joins from M8. Each partition brings them
out as M6 stripes, which the top's M7 straps join.

Static IR drop is limited to 3% of the supply per rail for the block, measured from its
supply pins. The drops of the levels add, so the limit is shared as 1.5% inside each
partition, measured from the partition's own pins, and 1.5% in the top. The chip grid's
drop to the block's pins is in the chip's own budget and adds to the block's. For the drop
analysis each of the 16 SRAMs counts as 6 mW.

Test
----

The block has 23 scan chains, shifted at 100 MHz, each on one clock. ``scan_en`` enables
shifting and every clock gate, and ``scan_mode`` holds the test configuration. The chain
numbering is in *Seine-TEX interface*, Top ports. The 22 ``core_clk`` chains hold 1,028 to
1,331 flip-flops and the ``ring_clk`` chain 102, so a pattern takes 1,331 shift cycles.

Views delivered
---------------

The same set is delivered for the block (``tex_cache``) and for each hardened partition
(``tex_bank``, ``tex_coalescer``), once for each stepping. ``make handoff`` writes each set
into a folder of its own, ``handoff/STEPPING/LEVEL`` under the build folder.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - the final layout, with the partitions merged at the top
   * - ``LEVEL.lef``
     - abstract with signal and supply pins and the obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of one corner each
   * - ``LEVEL.v``
     - routed netlist, without taps, decaps and fillers
   * - ``LEVEL.spef``
     - extracted parasitics
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``manifest.txt``
     - size and SHA-256 of each file, and the commit and layout folder that the set was built
       from

======== ======= ======= =====
Corner   Process Supply  Temp.
======== ======= ======= =====
slow     SS      0.63 V  100 C
typical  TT      0.70 V  25 C
fast     FF      0.77 V  0 C
======== ======= ======= =====

Every Liberty view is written in a session that loads its corner alone, because with
several corners loaded the fast view takes the slow corner's delays and hides hold misses at
the level above. It is written from a copy of the functional constraints without the input
drivers, which would otherwise be counted into every arc, and with ``scan_en`` and
``scan_mode`` free, so that one view serves both modes. The block's view keeps the arcs of
its scan pins, which the functional constraints cut. The model leaves out exceptions that
name an end point, which at the block are the bounds on its clock-domain crossings. Those
paths run between the block's own registers, so no arc of the model rests on them. The
block's view reads the partitions through their own views of the same corner and stepping.

The fakeram7_64x256 SRAM has a typical view only, which stands in at every corner with
twice the derate of the cells. Every Liberty view of ``tex_bank``, and every view of the
block, which reads the banks' views, rests on that model and is an estimate. The views of
``tex_coalescer`` and the GDS, LEF, netlist and SPEF of every level do not.

The kit's platform gives one set of extraction rules for every corner, so each level has a
single SPEF, extracted with those rules in the flow's last stage and read at all three
corners. B0's bank and block are extracted there by OpenROAD's extractor, the one that
sign-off runs. The block's SPEF holds only the top's own nets. Flat timing reads each
partition's SPEF for its instances (``u_bank0`` to ``u_bank3``, ``u_coalescer``), and the
block's netlist instantiates the modules ``tex_bank`` and ``tex_coalescer`` from the
partitions' netlists.

Each SDC is written by the timing tool from the level's constraints of that mode, after the
routed layout and its SPEF are read at the slow and fast corners. Its port delays refer to
the clock pin of a register near the mean clock arrival (``-reference_pin``), as sign-off
measures them. Times are in ps and loads in fF. The written file holds no comments, and the
reason for each timing exception stands with the level's constraints in the repository.
The partitions' files carry their budgets inside the block, not the block's port timing.

The block's abstract keeps the 442 um box as its size, because the kit's technology defines
no overlap layer that could give the outline. Its obstructions follow the L on every layer
from the implants to M7 and leave the notch free, and nothing above M7 is closed, so the
chip can place and route in the notch and route over the block on M8 and above. A placer
that takes the size as the block's area must have the shared-memory block fixed in the
notch.

Status
~~~~~~

The views of A0 and A1 at all three levels were built by ``make handoff`` from the layouts
of commit 5f334bc, whose partitions equal release 1.1's and whose tops carry the L2 fill
check. Both sets pass the hand-off check: every file is present and not empty, every pin of
the abstract and port of the netlist is in every Liberty view with its direction, the supply
pins are there, the three corners differ, the latest insertion delay falls from slow to
fast, the manifest matches the files, and every SDC and timing view was written from the
constraints that the level's sign-off configuration names for its mode (func for the timing
views). The check was seen to fail on a copy without its LEF, a view without ``scan_en``, a
fast view that was the slow one, A0's bank views judged against A1's configuration, and on
the A1 bank's views as the hand-off wrote them before, from A0's constraints.

The views of C0 were built by ``make handoff-c0`` from the layouts of commit 74e0a91, and
those of B0 by ``make handoff-b0`` from the layouts of commit 09192f4. Their partitions are
built from the sources of releases 1.4 and 1.3 (B0's equal release 1.3's hashes), and their
tops carry the L2 fill check and the L2 port registers. Both sets pass the same check, the
constraints item included.

The sign-off command has not read the views, and no flat timing of the block was run on
them; sign-off and flat timing read the layouts that the views were written from.

Steppings
---------

A0 is the base stepping and A1 its metal-only respin. Both have the same outline, pins,
placement and every layer below M1, so an A1 block drops into an A0 floorplan unchanged.
B0 is a full-layer stepping for the 1.1 GHz speed grade with A1's function, A0's outline,
pin edges and layers, and a layout of its own. Its pins lie at the positions of its own
abstract, which the floorplan must take, since the pin placer places each top's pins from its
netlist. In the B0 top laid out with the L2 port registers (commit 09192f4) the ``l2_*`` pins
span x 57.9 to 98.2 um, the ``texel_*`` pins y 21.5 to 165.0 um, the request pins y 194.4
to 347.3 um and the ring pins x 393.8 to 410.0 um, and the clock pins stand where A0's do.
Their ports and registers are the same, and they behave differently in two places only.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - A1
   * - a bank's lookup while its fill table is full
     - waits
     - proceeds if it hits a valid sector
   * - STATUS.REPLAY_FULL (offset 1, bit 3)
     - reads 0
     - set when the replay queue fills, cleared by a write of 1

C0 is B0 with one 256x256 SRAM in each bank, in a 391 um box of its own. It has B0's ports,
registers, function and cycle, L2 port registers included, so it also behaves as B0, but for
one timing: in C0 a fill and a read of the same bank cannot share the bank's one SRAM, so a
read waits a cycle behind each fill written into its bank. Hits without conflicts see no fill, so the hit latency
(11 cycles) and the peak of one quad per cycle are B0's. The cost on mixed traffic is given
in ``runs/c0_area.rst``.

B0 and C0 take the L2 fill and credit inputs into registers at the port, so in both a fill
reaches its bank, and a credit counts, one cycle later than in A0 and A1 (*Seine-TEX
specification*, Speed grade B0, L2 port registers): a miss takes one cycle more. Apart from
that, B0 behaves as A1 in every cycle. The block has no register that tells the steppings apart. The A1 block is the A0 top layout
with the A1 partitions in place. The A0 top already holds the net into the coalescer's
``status_clear`` pin to the partition's budget, so the A1 clear register closes at the top
without a change there. Its views keep the cell and pin names of A0, and the
Liberty library names carry the stepping (``tex_bank_a1_slow`` and ``tex_bank_b0_slow``, for
example).
