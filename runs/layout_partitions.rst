Clock tree, routing and views of the partitions
===============================================

``make finish-tex_bank gds-tex_bank views-tex_bank`` and the same targets of
``tex_coalescer`` took both partitions from their placements to GDS, with a
clock tree, repair at SS and FF, global and detailed routing, fill, an
extracted final timing and timing views at the slow, typical and fast corners.
Each partition takes about a minute from placement to views on four threads.
The placements are those of ``make place``, whose DEF files kept their
SHA-256 sums through these changes. The coalescer netlist changed between the
first and the last run (24,704 placed cells then, 24,611 now), so the
coalescer figures below are those of the last run only.

Figures after the tree and repair are estimates from the placement. Routed
and final figures come from the router's extraction with the platform's rules,
read at each corner. Sign-off figures are from ``signoff run
signoff/NAME.toml --only timing,layout -j 4 --out build/signoff-layout/NAME``
on the final DEF and GDS.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup WNS SS (ps)
     - TNS (ps)
     - Worst hold SS / FF (ps)
     - Overflow
     - Router DRC
     - Cells
     - Cell area (um2)
   * - tex_bank, placement
     - +114.1 (ideal clocks)
     - 0
     -
     -
     -
     - 14,277
     - 2,597
   * - tex_bank, tree repaired
     - +66.8
     - 0
     - +10.9 / +1.4
     -
     -
     - 15,728
     - 2,774.0
   * - tex_bank, routed
     - +71.4
     - 0
     - +22.3 / +9.4
     - 0
     - 0
     - 16,237
     - 2,824.0
   * - tex_bank, sign-off
     - +59.7
     - 0
     - +9.1 (worst of all)
     -
     - 0
     -
     - 2,824.0
   * - tex_coalescer, tree repaired
     - +17.3
     - 0
     - +23.9 / +9.8
     -
     -
     - 26,015
     - 3,715.6
   * - tex_coalescer, routed
     - +32.0
     - 0
     - +27.9 / +8.3
     - 0
     - 0
     - 26,383
     - 3,743.5
   * - tex_coalescer, sign-off
     - +33.4
     - 0
     - +6.3 (worst of all)
     -
     - 0
     -
     - 3,743.5

Cells and cell area leave out taps, decaps and fillers. The bank keeps its
SLVT share at 8.6% and the coalescer at 6.7%.

Clock tree
----------

The tree of each partition is built to an insertion delay of 300 ps, the mean
latency at the registers at SS, which the script checks within 30 ps. The tree
builder gave it unaided with the M5 wire values and the RVT buffers named in the
settings.

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion SS, after the tree (ps)
     - Insertion SS / FF, routed (ps)
     - Register skew SS / FF, routed (ps)
   * - tex_bank
     - 305.7
     - 281.4 / 154.4
     - 45.3 / 20.0
   * - tex_coalescer
     - 299.8
     - 286.7 / 160.1
     - 24.1 / 14.1

Skew here is the spread of the registers' latencies (midway between early and
late), not the tree builder's own figure. The first run of the bank hung each
SRAM clock pin on the nearest leaf. That leaf then drove twenty registers and
two SRAM pins of 25 fF, and the SRAMs were clocked 110 ps after the
registers::

   436.50 network latency u_data.u_way1.u_ram/clk
   173.44 setup skew

Each SRAM input needs 50 ps of hold in its view, so 1,024 write-data pins
missed hold and took most of 3,325 hold buffers, until repair stopped at its
buffer limit. Each SRAM pin now gets its own BUFx12f beside it, fed from the
net above the nearest ungated leaf and moved up the tree until the SRAM is
clocked at least 30 ps ahead of the registers' mean on the placement's
estimate. The routed bank clocks its SRAMs 18 to 58 ps ahead at SS, and no
SRAM pin was left among the hold misses before repair. In that run the SRAM
read and write paths kept over 200 ps of setup slack.

Port hold and port buffers
--------------------------

Every partition input has a least delay of 0 at the registers' mean arrival.
With 5% derates on a 300 ps tree the reference pin is some 30 ps early against
the capturing register, so 414 of the bank's inputs missed hold at SS by up to
50 ps. Repair put its delay in front of each load, eight cells for an input
that reaches eight queue entries. A delay cell (HB4xp67) now goes on the port
ahead of its fanout, and is kept from later sizing, which had turned such cells
into fast BUFx6f. An input gets one only where its setup slack exceeds 130 ps,
because the inputs into clock-gate enables meet gates clocked 100 to 140 ps
before the registers: with delay cells on every input, ``req_valid`` into the
coalescer's stage 1 gate missed setup by 178 ps. The coalescer's request
inputs keep 50 ps of hold rather than 10, because the top has no room for delay
cells on those wires (see the top's record).

The first sign-off run of the bank failed one electrical item::

   fail port_buffers: 9 ports meet logic with no buffer or pad between: fill_valid, req_addr[2], ...

Setup repair had rebuilt logic onto the port nets. The clock tree stage now
gives such ports a buffer again, checks that every port meets a buffer, and
holds the port nets against later repair. The next runs passed the item at
both partitions.

Routing
-------

The first global route of the bank ended with one gcell edge one track over
the adjusted capacity, at the south-west corner of the upper SRAMs. M3 was
given 0.15 of adjustment in place of 0.2, and the route then ended with none.
Detailed routing ended with no violation at both partitions, and the router's
check after fill found none either. Fill is decaps and fillers of every
threshold flavor, placed after routing.

.. list-table::
   :header-rows: 1

   * - Region (tracks crossing its middle line)
     - M2
     - M3
     - M4
     - M5
     - M6
   * - tex_bank logic, west of the SRAMs
     - 24%
     - 40%
     - 33%
     - 12%
     - 24%
   * - tex_bank channel between the SRAM columns
     - 21%
     - 46%
     - 27%
     - 41%
     - 19%
   * - tex_coalescer south half
     - 45%
     - 52%
     - 44%
     - 31%
     - 24%
   * - tex_coalescer north half
     - 42%
     - 76%
     - 37%
     - 47%
     - 19%

Sign-off
--------

The worst setup paths at sign-off were these, both at SS in the functional mode::

   setup/func/SS | 0.059732 ns (at least 0), fill_data[153] to u_data.fill_data_q[153]$_DFF_P_/D
   setup/func/SS | 0.03341 ns (at least 0), req_valid to u_skid.u_stage1_gate.u_icg/ENA

Both partitions passed every check of the timing and layout groups: placement,
grid, parasitics, electrical, slack (setup and hold in both modes at SS and
FF), corners, routing, macros, power, IR drop, clocks, constrained, exceptions
and sdc. The kit has no antenna rules. A separate run of the decks group
(``--only decks``) passed DRC and LVS at both partitions: the DRC deck ran on
36 of the bank's 180 windows and 36 of the coalescer's 95, and LVS traced the
GDS's metal to every cell pin, with the SRAM as a black box. The function,
equivalence and structure groups were not run here. Every figure that touches
the SRAM rests on its typical-only view and is an estimate.
