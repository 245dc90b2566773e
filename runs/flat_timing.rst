Flat timing and partition port budgets
======================================

Flat timing of the routed top failed in three of its four sessions: setup -98.5 ps at SS in
the functional mode, hold -3.6 ps at FF on the coalescer's request inputs, and hold
-106.2 ps at SS in shift. Every partition port then had 650 ps outside and 350 ps inside.
The check now splits the worst crossing of each interface group on every partition instance
into its segments, and the budgets were set again from them.

Each run is ``make check-flat-timing FLAT_TIMING_THREADS=3``, one session for each mode and
corner, on the final netlists and SPEF of every level. The first run read the A0 layouts of
all three levels that ``make layout`` built from commit c5438de. The second read the same top
with both partitions rebuilt by this change. The top was not rebuilt.

Segments
--------

For a crossing the report gives the launch clock, the start (the launching register's clock
to output, or the input delay at a top pin), the inside and outside segments, the capture
clock, the skew net of reconvergence credit, and the setup or hold time as the margin. The
segments add up to the timer's slack, and the script stops if they do not. The worst
crossings at SS in the functional mode, on the A0 layouts:

.. code-block:: text

   segment u_bank3 request in setup launch 635.09 start 74.73 inside 161.89 outside 676.79 capture 511.18 crpr 13.20 skew 110.70 uncertainty 30.00 margin 30.87 slack -84.97
   segment u_bank3 l2_request out setup launch 595.58 start 78.27 inside 47.62 outside 804.72 capture 537.54 crpr 13.20 skew 44.83 uncertainty 30.00 margin 38.41 slack -43.84
   segment u_bank0 control out setup launch 599.39 start 72.04 inside 49.88 outside 806.16 capture 540.42 crpr 13.20 skew 45.77 uncertainty 30.00 margin 36.21 slack -40.06
   segment u_coalescer control out setup launch 616.36 start 98.66 inside 45.85 outside 740.88 capture 516.46 crpr 13.20 skew 86.70 uncertainty 30.00 margin 34.55 slack -36.64

.. list-table:: Worst crossing of each group at SS, functional mode, A0 layouts (ps)
   :header-rows: 1

   * - Group
     - Way
     - Instance
     - Start
     - Inside
     - Outside
     - Margin
     - Skew
     - Slack
     - Partition side
     - Top side
   * - request
     - in
     - ``u_bank3``
     - 74.7
     - 161.9
     - 676.8
     - 30.9
     - 110.7
     - -85.0
     - 192.8
     - 751.5
   * - L2 request
     - out
     - ``u_bank3``
     - 78.3
     - 47.6
     - 804.7
     - 38.4
     - 44.8
     - -43.8
     - 125.9
     - 843.1
   * - events (control)
     - out
     - ``u_bank0``
     - 72.0
     - 49.9
     - 806.2
     - 36.2
     - 45.8
     - -40.1
     - 121.9
     - 842.4
   * - status (control)
     - out
     - ``u_coalescer``
     - 98.7
     - 45.9
     - 740.9
     - 34.6
     - 86.7
     - -36.6
     - 144.6
     - 775.5
   * - response
     - out
     - ``u_bank3``
     - 69.6
     - 49.3
     - 812.7
     - 30.3
     - 8.7
     - -0.5
     - 118.9
     - 842.9
   * - fill
     - in
     - ``u_bank3``
     - 76.1
     - 159.3
     - 520.9
     - 33.8
     - 162.7
     - 17.2
     - 193.2
     - 597.0
   * - L2 credit
     - in
     - ``u_bank3``
     - 64.2
     - 123.6
     - 614.5
     - 29.4
     - 116.8
     - 21.6
     - 153.0
     - 678.7
   * - retire
     - in
     - ``u_coalescer``
     - 59.4
     - 176.2
     - 615.2
     - 19.3
     - 44.5
     - 55.4
     - 195.5
     - 674.6
   * - request credit
     - out
     - ``u_bank3``
     - 74.0
     - 66.8
     - 599.3
     - 33.9
     - 32.7
     - 163.4
     - 140.8
     - 633.2
   * - record
     - out
     - ``u_coalescer``
     - 91.8
     - 68.3
     - 590.2
     - 30.1
     - 24.1
     - 165.4
     - 160.1
     - 620.4
   * - head tag
     - in
     - ``u_bank3``
     - 107.7
     - 156.8
     - 221.6
     - 15.3
     - 156.1
     - 312.5
     - 172.2
     - 329.3
   * - issue (request)
     - out
     - ``u_coalescer``
     - 93.8
     - 57.2
     - 231.6
     - 42.9
     - 106.1
     - 438.4
     - 151.0
     - 274.5
   * - quad request
     - in
     - ``u_coalescer``
     - 404.2
     - 53.9
     - 0.1
     - 41.9
     - 228.3
     - 241.7
     - 95.8
     - 404.3

The partition side is start and inside for an output, and inside and margin for an input;
the top side is the rest. Every failing crossing had its partition side within the 320 ps
that the old budget left it (350 ps less the uncertainty), at 119 to 193 ps, and its top side
over the old 650 ps, at 752 to 843 ps. Clock skew then took another 9 to 111 ps.

Causes
------

The top's side overran for three reasons:

- the ``u_bank3`` relay registers of the request, L2 request and credits stand in the west
  region beside ``u_coalescer`` (x 56 to 70 um, y 224 to 280 um) and not in the junction, so
  their whole run to ``u_bank3``, about 420 um, falls on the bank's side of the relay;
- the top's long runs are chains of BUFx2 and BUFx3 slew repeaters every 25 to 45 um, at
  1.6 to 2.0 ps/um, where the budget had assumed 1.0 ps/um. The events of ``u_bank0`` take
  806 ps over about 410 um to the register block in the junction;
- a response quad tag feeds the assembly's word index lookup without a register, so 325 ps
  of wire from ``u_bank3`` is followed by some 540 ps of the top's logic.

The FF hold miss is on the coalescer's request inputs, whose registers were clocked 47 ps
after the reference of the top's 0 ps least input delay. The coalescer had held those ports
to 50 ps of hold slack in its own flow, which covered the skew but not the coalescer's own
spread.

The shift misses at SS cross no partition. They are the top's scan entry (``scan_in[20]``
into ``spare_0_flop``, -106.2 ps, with the flop clocked 133 ps after the reference), the
removal of ``u_ring_reset_sync`` from ``ring_rst_n`` (-63.6 ps), ``scan_in[21]`` into the
assembly (-17.3 ps) and ``core_rst_n`` through the reset gate to ``texel_valid`` (-13.3 ps).
In a flat session the SDC's mean clock arrival counts the partitions' registers as well, so
the top's pin delays count from 535 ps at SS, where the top's own mean is 612 ps.

Budgets
-------

The specification's Partition port budgets give each group a partition side *P*, a top
side *O* and 40 ps of skew. Outputs toward long top runs got larger delays, so that the
partition keeps only what its register and port buffer need: 810 ps for the bank's response
and L2 request, 780 ps for its credit and events, 800 ps for the coalescer's issue and record,
820 ps for its status, 760 ps for its credit and retire inputs, 740 ps for its control
inputs and 730 ps for ``req_ready``. Every other port keeps 650 ps, and every least delay 0.

The sign-off configurations of both partitions keep the default entry at 650 ps and add one
tighter entry for each of those groups.

Five attempts failed before this one, each on a full rebuild of the partition:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - all groups, inputs at 740 to 770 ps, coalescer request inputs at 450 ps with a least
       delay of -50 ps
     - bank setup -63.6 ps from ``req_addr`` through the queue's bypass into the head
       select, whose clock gate clocks it 49 ps early; coalescer tree 241.0 ps against the
       stated 300 ps. A least delay of 0 gave 251.3 ps, and 650 ps on the request inputs
       290.4 ps
   * - bank inputs at 700 to 760 ps
     - bank setup -2.2 ps on ``fill_data`` and hold -1.0 ps on ``window_head`` at FF: inputs
       with less than 130 ps of setup slack get no hold delay cell beside the pin
   * - bank inputs at 650 ps, every bank output group tightened
     - synthesis chose another build (11,515 cells against 12,042), and placement lost the
       A1 anchor net ``u_tag_loop.stall_fill_full``
   * - outputs also held 30 ps past the mean (least delay -30 ps)
     - hold at FF -1.6 ps in the bank and -19.0 ps in the coalescer
   * - the coalescer's groups only from the clock tree on
     - the flow closed (25.5 ps setup, 10.0 ps hold), but sign-off failed on slew: 0.429 ns
       against 0.32 ns on 21 scan-enable pins of spare flops at SS, whose buffer the repair
       after the tree had taken from BUFx10 to BUFx2

Synthesis reads the same SDC as layout, and its estimate of a port path ran about 100 ps
over the routed one (``l2_entry`` 112 ps short at 810 ps by the estimate, 79 ps of partition
side after routing). The bank's credit and events delays, which changed its build, therefore
take effect from the clock tree on, where the repair, the timing views and sign-off read
them. The bank synthesizes to its A0 netlist bit for bit, and its placement repair adds 165
cells for the response and L2 request outputs. The coalescer's groups apply from synthesis
on, which gives 20,603 cells against 20,484.

Results
-------

.. list-table:: Partitions in their own flow and in sign-off (``--only slack,electrical,sdc``)
   :header-rows: 1

   * - Level
     - Flow setup SS / hold FF, A0 (ps)
     - Flow setup SS / hold FF, now (ps)
     - Sign-off setup / hold, A0 (ps)
     - Sign-off setup / hold, now (ps)
   * - ``tex_bank``
     - 65.5 / 15.6
     - 42.7 / 8.0
     - 65.6 / 13.9
     - 59.4 / 10.9
   * - ``tex_coalescer``
     - 26.7 / 10.2
     - 18.8 / 3.6
     - 35.8 / 10.1
     - 31.6 / 1.8

The bank's response and L2 request outputs now take 79 to 89 ps on the partition's side
(119 to 157 ps before), its events 100 ps (122 ps), and the coalescer's status 88 ps (145 ps).
Their flat setup slack rose accordingly. The same faster outputs lost hold margin against
the top's response and request registers, which the top's tree clocks 62 to 137 ps after the
partitions' at FF.

.. list-table:: Flat timing, worst slack of each session (ps)
   :header-rows: 1

   * - Session
     - Setup, A0
     - Setup, now
     - Hold, A0
     - Hold, now
   * - functional, SS
     - -98.5
     - -99.1
     - 6.3
     - -27.9
   * - functional, FF
     - 204.7
     - 204.7
     - -3.6
     - -27.9
   * - shift, SS
     - 1,793.5
     - 1,793.5
     - -106.2
     - -117.8
   * - shift, FF
     - 1,882.8
     - 1,882.8
     - -54.6
     - -61.3

.. list-table:: Crossings that fail in either run (ps). The last column takes the skew down to the 40 ps allowed at SS and 30 ps at FF, and leaves a smaller skew as measured.
   :header-rows: 1

   * - Crossing
     - Check
     - A0
     - Now
     - Skew now
     - Now, skew within budget
   * - ``u_bank3`` request in
     - setup SS
     - -85.0
     - -97.7
     - 124.1
     - -13.6
   * - ``u_bank3`` L2 request out
     - setup SS
     - -43.8
     - 15.0
     - 35.7
     - 15.0
   * - ``u_bank0`` events out
     - setup SS
     - -40.1
     - -10.1
     - 36.0
     - -10.1
   * - ``u_coalescer`` status out
     - setup SS
     - -36.6
     - 46.2
     - 60.7
     - 66.9
   * - ``u_bank3`` response out
     - setup SS
     - -0.5
     - 52.8
     - -11.9
     - 52.8
   * - ``u_bank3`` L2 credit in
     - setup SS
     - 21.6
     - -3.1
     - 123.5
     - 80.5
   * - ``u_bank1`` to ``u_bank3`` response out
     - hold FF
     - 7.5 to 36.0
     - -27.9 to -20.2
     - 75.5 to 137.0
     - 25.3 to 79.1
   * - ``u_coalescer`` issue out
     - hold FF
     - 36.2
     - -2.9
     - 62.4
     - 29.5
   * - ``u_coalescer`` quad request in
     - hold FF
     - -3.6
     - 6.6
     - 35.6
     - 12.2

The top-internal misses are unchanged: setup -99.1 ps at SS on the fill bus from
``u_l2_arbiter`` to ``u_bank3_fill_relay``, and in shift at SS ``scan_in[20]`` into
``spare_0_flop`` (-117.8 ps), ``ring_rst_n`` removal (-63.6 ps) and ``core_rst_n`` to
``texel_valid``. The 11.6 ps more on ``scan_in[20]`` comes from the flat mean arrival, which
moved with the partitions' new registers.

Open
----

Flat timing still fails in every session. Once the top's tree holds the skew across each
port within the budget, the hold misses across the ports and the L2 credit of ``u_bank3``
pass by the last column. Two setup misses remain that the tree cannot mend, because the
top's side exceeds its budget: the request into ``u_bank3`` (743 ps against 610 ps, until
its relay registers stand in the junction) and the events of ``u_bank0`` (844 ps against
740 ps). The top-internal fill bus and the shift misses at the top's pins also rest on the
top's tree and placement.

The coalescer's hold in sign-off is 1.8 ps at FF, against 10.1 ps on its A0 layout.

Not checked here: the top was neither rebuilt nor signed off against the new partition
views, and the partitions' whole sign-off was not run, only its slack, electrical and sdc
checks. The bank's layout changed from placement on and the coalescer's from synthesis on,
so the A0 databases that the A1 changes start from differ from the ones in the last whole
sign-off runs, and the coalescer's netlist needs its equivalence proof again.

Budgets taken back
------------------

The group budgets were then built into the whole flow with the top's new floorplan (relays
in the junction). Two top runs followed:

.. list-table::
   :header-rows: 1

   * - Run
     - Partitions (own flow, FF hold)
     - Top
   * - group budgets
     - bank +8.0 ps, coalescer +10.6 ps
     - about 700 hold cells in the west region's bus mouth (the bank response outputs, now
       faster, against the routed skew); detailed routing ended with 3,314 violations
       there, so the run stopped before extraction
   * - group budgets, least output delay -40 ps
     - bank -25.1 ps, coalescer -17.7 ps
     - stopped after the tree

Neither could be signed off, so the partitions' constraints went back to 650 ps on every
port, the layouts that the last whole sign-off runs passed. The segment report and the check
stay. The request into ``u_bank3`` is shortened by holding its relay registers in the
junction (see the floorplan record of the closure runs).

The port reference in a flat session
------------------------------------

The top's constraints count its port delays from the register nearest the mean clock
arrival. In a flat session that mean took in the partitions' registers as well and came out
some 100 ps earlier at SS (510 against 610 ps), so the top's inputs lost that much hold
against the block's own budgets. The script now passes the reference pins that the layout
flow chose with the final layout, names them in each report, and the check fails a report
without them. On the layout of ad26a4c every session passes: hold +26.7 and +7.1 ps in the
functional mode at SS and FF, +5.2 and +2.2 ps in shift, setup +29.5 ps at SS
(``closure_top_reserve_hold.rst``). ``make check-flat-timing FLAT_STEP=_a1`` runs the same
check on the A1 layouts.
