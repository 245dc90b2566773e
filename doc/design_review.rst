Seine-TEX design review
=======================

Before any design work the specification went through independent reviews, which were
given only the requirements and the specification. Each finding was shown with a concrete
failing case, and the specification was then fixed. Findings 12 to 14 come from a second
review of the fixed specification. Bench runs are named as in the testbench, and
the second build ``bench-replay16`` is the same testbench with ``REPLAY_ENTRIES`` = 16, the planned size, while the default build runs at the chosen 8.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At peak the near banks deliver a quad two cycles before ``u_bank3``, so sectors of
       the next two quads reach the single group register while it still belongs to the
       first and take its word indices or are lost. The same happens after a quad with two
       sectors in one bank, and under a miss, when hit sectors keep arriving with nowhere to
       go.
     - serious
     - Every bank has the same latency (delay registers toward the near banks). The top
       keeps an 8-group assembly window indexed by quad tag, banks read nothing beyond it,
       and a 16-entry quad record FIFO limits the quads taken.
     - ``workload`` (``u_bank3`` mixed with near banks at peak), ``conflicts`` (a conflict
       quad followed by single-bank quads), ``misses`` (hits in three banks under a long
       miss in the fourth), ``window`` (hits under a long miss until the window fills)
   * - 2
     - With 8 replay entries a quad of 16 unique sectors in one bank issues one request and
       needs 15 entries. It waits for room that never comes, and ``req_ready`` stays 0.
     - serious
     - A quad that does not fit stays in the scheduler register and issues from there after
       each bank's older entries, while its other requests enter the queue as entries free.
     - ``conflicts`` and ``bench-replay16`` (16 sectors in one bank, four in every bank)
   * - 3
     - With ``req_ready`` registered, a quad is taken in the cycle in which the scheduler
       holds an older quad and stages 1 to 3 are full, so it overwrites one of them.
     - serious
     - A one-quad skid register at the port, with ``req_ready`` as its registered empty flag.
     - ``conflicts`` (back-to-back conflict quads at the full rate, every quad delivered)
   * - 4
     - A set holds four lines, the fill table is full and the head misses in that set, with
       hits to all four lines queued behind it. When an entry frees, every way is wanted by
       a queued request, no victim exists and the bank hangs.
     - serious
     - Only looked-up requests pin a line, counted from the data FIFO. Requests in the
       request queue pin nothing.
     - ``pinning`` (that sequence, then every way pinned by looked-up requests, which must
       drain)
   * - 5
     - At S = 380 um the notch starts at y = 114 um while ``u_bank3`` reached y = 118 um, and
       its 650 wires had to pass ``u_bank2`` in an 8 um band of about 500 tracks.
     - serious
     - ``u_bank3`` sits flush on the south edge (h <= 0.3S - 6 um). The junction and a 16 um
       south strip under ``u_bank2`` are top regions with relay registers, and S grows.
     - ``scripts/check_floorplan.py`` (outline containment), global-route track use in the
       top's run record
   * - 6
     - ``core_rst_n`` falls just after an edge and the synchronously reset ``req_ready`` is
       still 1 at the next, so a quad counts as taken while the request register resets. At
       release the synchronizer holds reset for two more edges, so credits in those cycles
       are lost (a hang if L2 grants 2), and a ring packet in the first ring cycle after
       ``ring_rst_n`` rises is dropped.
     - serious
     - ``req_ready``, ``texel_valid``, ``l2_req_valid`` and ``ring_out_valid`` are ANDed with
       their raw reset pins. The interface states each release latency as the first cycle
       that may carry a transfer.
     - ``reset_core``, ``reset_ring``, ``reset_both`` (each reset in mid-traffic at every
       phase, at its minimum length, with an access in the first allowed cycle)
   * - 7
     - The A1 term gates the fill-table stall with tag hit and sector valid, the last signals
       of the tag compare. The slack kept on the stall path does not cover spare gates up to
       25 um away on the hit path.
     - serious
     - A0 keeps 120 ps of setup slack on every path from tag hit and sector valid through the
       pop to its sinks, with a spare group within 10 um of the pop logic. A trial A1 ECO on
       the trial placement measures the real cost.
     - the trial A1 bank ECO run record
   * - 8
     - A spare flip-flop on the nearest leaf takes a replay entry's gated clock, which ticks
       only when that entry is written. The queue fills on a write to another entry, so the
       A1 flag never sets and a clear is lost, and the flip-flop is on no chain.
     - serious
     - Spare flip-flops hang on ungated leaves and are stitched into a chain in A0 with D
       tied.
     - ``scripts/check_spares.py`` (clock net and chain of each spare flip-flop)
   * - 9
     - Without bits [3:2], sectors 0x14 (bank 1) and 0x18 (bank 2) look alike in the replay
       queue, so a bank's oldest entry cannot be found.
     - minor
     - Replay entries hold the full sector address.
     - ``conflicts`` and ``bench-replay16`` (entries of several banks at once)
   * - 10
     - The SRAM was counted with 518 signal pins. Its LEF has 256 + 256 + 6 + 3 = 521.
     - minor
     - The specification states 521.
     - none needed, a count in the documents (the project's SRAM model is held to the LEF's
       pins by the sign-off macro check)
   * - 11
     - A partition on the die edge blocks M1 to M6 up to the request pins, which can then not
       be reached.
     - minor
     - ``u_coalescer`` sits 3 um in from the west edge.
     - ``scripts/check_floorplan.py`` (keep-outs and pin sides)
   * - 12
     - A quad is taken at edge 1 while every bank is idle. The idle flags that the
       invalidation sees have not caught up, so the clear lands after the quad's lookup found
       its sector valid and before its SRAM read, and the data FIFO head waits for ever.
     - serious
     - The invalidation blocks the request port (``req_ready`` 0), waits until any quad
       taken before the block shows in the record FIFO, and clears only when the coalescer
       is idle, the record FIFO is empty, every bank is idle and no fill is pending.
     - ``invalidate`` (a write in the cycle right after a quad is taken), ``registers``
       (CONTROL and STATUS read back during and after it)
   * - 13
     - With ``u_bank0`` at R0 and a 6 um west channel, the cut at ``u_bank0``'s south end
       carries the fill bus, ``u_bank0``'s response, three L2 request buses and bank
       control, about 670 wires against 385 tracks.
     - serious
     - ``u_bank0`` is mirrored (MX), so its response leaves at the north end of its west
       edge into the open area above ``u_coalescer`` and runs south over it on M7 to the
       crossbar. The west channel is widened to 12 um (771 tracks) before S is fixed, which
       sets the estimate of S at 406 um.
     - global-route track use in the top's run record, ``scripts/check_floorplan.py``
   * - 14
     - A core reset during a ring read lets the ring side capture the core's read data while
       that register takes its reset, so the packet returns a mixture of old and cleared bits.
     - serious
     - The ring node holds the packet for three ring cycles after capture and watches its
       synchronized view of the core reset. If that view showed a reset at any time from the
       request to the end of the hold, the packet returns data 0 with ack 1.
     - ``reset_core`` (a core reset in each ring cycle of a ring-to-core transfer)
   * - 15
     - A rebuild of release 1.1 at the pinned thread counts gave every netlist and DEF byte
       for byte but no GDS. The merge script set an option name that KLayout ignores, so each
       GDS carries the time of its merge.
     - minor
     - The script sets ``gds2_write_timestamps``. The release hashes zero the time stamps
       of a GDS before hashing it (``runs/release_1_1.sha256``).
     - ``check-release-hashes`` and its bad cases (a GDS that differs in its stamps alone
       passes, one with a wider box fails)
   * - 16
     - The floorplan check did not follow a scan chain through a partition, so the top's
       chains, which have run behind the partitions' chains since release 1.1, all failed it.
       CI runs the check on the bank alone and did not show it.
     - minor
     - The check follows each chain through the partitions by the chain lengths that their
       placement wrote, and holds the longest chain to an even split.
     - ``check-floorplan-tex_cache``, seen to fail without the partitions' chain lengths and
       with a chain of 5,000 flops
   * - 17
     - The specification gave the coalescer's request ports budgets of 420 and 450 ps, while
       its constraints give every partition port 650 ps.
     - minor
     - The specification states the common budget, the stricter one for the coalescer.
     - none needed, a statement in the documents
   * - 18
     - Repair buffered the tie nets of 12 of the top's spare groups, so the spare check
       counts their cells as used.
     - minor
     - B0 holds each group's tie net from repair with its spare cells. A0 and A1 stay as
       released.
     - ``check_spares.py --left`` on B0's finished layouts (no spare cell used)
   * - 19
     - At 909 ps sign-off read the top's L2 credit input 14 ps worse than the flow (-1.0 ps),
       because the register that it takes as the mean clock arrival came 16 ps later.
     - minor
     - B0's top repairs setup to 25 ps on the global and detailed routes, the bank to 20 ps
       on its detailed routes.
     - sign-off slack of ``tex_cache_b0``

Findings 15 to 19 come from the work on release 1.2.

Power recovery of B0
--------------------

Before the power of B0 was recovered, its plan went through a review of the same kind, whose
findings P1 to P6 are below. Findings 20 to 25 come from the work itself.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The tree stage takes each SRAM clock pin off its net and hangs it back on the register
       tree with a buffer of its own, 30 ps ahead of the registers' mean, for the SRAM inputs'
       50 ps of hold. With a gate in the RTL the held net is the gate's output and the stage
       finds no leaf, and balancing the gated pins with the registers would give up the 30 ps.
     - serious
     - The gate takes the SRAM's place at the hookup, beside the SRAM pin, drives it through a
       ``BUFx6f`` and climbs the tree until the pin leads by 30 ps. The SRAM pins stay out of
       the register skew.
     - the bank's tree stage on B0 (leads in ``runs/b0_power.rst``), hold of
       ``tex_bank_b0`` at sign-off, ``check-clock-tree-tex_bank`` on B0
   * - P2
     - The gate's latch needs its enable 55 to 79 ps before its clock edge at SS, which comes
       well ahead of the SRAM's. An enable from a cycle earlier cannot know the way of a
       read, which comes from the tag compare.
     - serious
     - The enable is the SRAM's ``ce`` itself, an assertion in the SRAM wrapper requires one
       SRAM edge in each ``ce`` cycle and none otherwise, and the enable path is timed and
       repaired like any other.
     - ``bench-b0`` (the assertion in every run), ``bench-b0-gate-bad`` (fires on a gate
       that loses the fills), sign-off ``gatesim``, ``equiv``, ``rtl`` and gating slack of
       ``tex_bank_b0``
   * - P3
     - Sign-off's figure is the average over the whole workload run, not peak power, and the
       gate saves more in idle cycles than at peak.
     - serious
     - The figure is named the workload's average, ``workload_ns`` is recorded, and the
       saving is estimated and measured per phase of the run.
     - ``runs/b0_power.rst``, ``make b0-power-phases``
   * - P4
     - The tree, port and flow scripts serve every stepping, so a change there would move
       A0's and A1's layouts.
     - serious
     - Every change sits behind a setting that only B0's settings files set, with today's
       behaviour as the default.
     - ``check-release-netlists`` in CI, ``check-release-hashes`` in the release run
   * - P5
     - The goal needs 21.5 mW, while downsizing and smaller trees would spend the bank's
       thin setup and hold margins.
     - serious
     - The gate was built and measured first, and the breakdown after it meets the goal, so
       no other remedy was taken.
     - ``runs/b0_power.rst``
   * - P6
     - The top's relay, delay, window and texel registers are already gated, a fill can
       enable a second way in a cycle, and the hold-cell count of 1,823 is the tree stage's.
     - minor
     - The plan was corrected.
     - none needed, a statement in the documents
   * - 20
     - Hung on the tree as A0's SRAM buffers are, the gates climbed to the first tree levels,
       and their long wires to the SRAMs slowed those shared nets: the bank's register skew
       rose from 22 to 57 ps after the tree.
     - serious
     - Each gate's branch leaves the tree through a feed buffer placed beside the driver of
       the tree net that it joins. The skew fell to 14 ps after the tree and 17 ps routed.
     - ``check-clock-tree-tex_bank`` on B0
   * - 21
     - The scan enable's inverters to the fill data register were 2 to 3% over the slew
       limit at sign-off, because case analysis holds ``scan_en`` in the flow and repair
       passed those nets over.
     - minor
     - B0's bank repairs the nets of ``scan_en`` on the global routes without its case
       analysis.
     - sign-off ``electrical`` of ``tex_bank_b0``
   * - 22
     - The flow read the bank's fill inputs up to 14.7 ps better than sign-off. Its
       extraction spreads a long straight wire's capacitance along it, where sign-off's puts
       most of it at the far end, and the constraints picked the port reference register
       before any parasitics were read.
     - minor
     - B0's detailed routes are extracted by the extractor that sign-off runs, and the
       constraints are read again on the parasitics at every routed stage. The margins stay.
     - ``runs/b0_extraction_gap.rst``
   * - 23
     - The pin placer follows the netlist, so the gates moved the bank's pins, and with them
       the top's placement, away from the pin order that B0's top had been closed against.
     - minor
     - B0's bank takes release 1.2's pins from a pin file written by
       ``scripts/pin_placement.py``.
     - ``check-floorplan`` on B0, sign-off of ``tex_cache_b0``
   * - 24
     - With the gates' branches off the shared tree nets, the bank's tree came out at 268 ps
       after routing, under its 270 ps floor.
     - minor
     - The bank's tree takes a delay cell at its root, which moves every sink alike.
     - ``check-clock-tree-tex_bank`` on B0
   * - 25
     - The record of release 1.2 gave -150.4 ps for the B0 top's global route in the route
       stage and -122.6 ps in the path-class run.
     - minor
     - Both scripts read -150.4 ps on release 1.2's database, so the -122.6 ps was read on
       another clock-tree database, which is not kept. No change.
     - ``runs/b0_extraction_gap.rst``

Findings 5 and 13 are held by the floorplan check on every placed top. Their route-level
run is the top's floorplan record (``runs/layout_top_floorplan.rst``). On the 410 um outline
the first global route left 51,328 tracks over capacity, with the 12 um west channel at 94%
of its M3 tracks. On the frozen 442 um outline the buses from the north enter the crossbar
region through the west channel and a 16.5 um west region beside it, whose routed track use
is 70% on M3 and under 50% on M5 and M7, the south strip carries ``u_bank3``'s buses at 40%
of its horizontal tracks or less, and the global route leaves one track over capacity.

Derivative C0
-------------

Before C0 was built, its plan, draft limits and work order went through a review of the same
kind, against B0's RTL, floorplan scripts and settings, the specification's floorplan and
outline sections, the B0 power record and the two SRAM views. Its findings C1 to C8 are below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The box estimate left out the west column. The top floorplan stops unless the
       coalescer ends 27 um below ``u_bank0``'s top with 26 um left for the L2 region, and
       the crossbar region below the coalescer is 193 um tall, so B0's 182 um coalescer gives
       a side of at least 428 um against the 160,000 um2 goal.
     - serious
     - The west column is the box's fifth bound. The coalescer is laid out again in 645
       rows, ``u_bank0`` stands unmirrored with its response pins facing the west region,
       so no opening is needed, and the crossbar region keeps B0's 14,282 um2. The side is
       391 um.
     - C0's top floorplan (its log gives each bound), ``runs/c0_area.rst``, sign-off goal
       ``die_area_um2`` of ``tex_cache_c0``
   * - C2
     - Only release 1.1's files were hashed, the bank floorplan script that every stepping
       runs places exactly four SRAMs, and B0's RTL list reads its common folder by wildcard.
     - serious
     - Release 1.3's B0 was rebuilt from its release commit, found equal to the release run
       in all nine files and hashed into ``runs/release_1_3_b0.sha256``. The one-SRAM
       placement and every other flow change sit behind settings that only C0 sets, and C0's
       RTL is a tree of its own.
     - ``check-release-netlists`` in CI, ``check-release-hashes`` in the release run, each
       with its bad case
   * - C3
     - Counting the 256x256 at a 64x256's energy would cut C0's power by some 53 mW that
       nothing measured.
     - serious
     - Each 256x256 counts as the four arrays it replaces, 26.4 mW, the block's workload
       power is held to B0's 175.3 mW, and power is also reported without the counted term.
     - sign-off ``power`` and goal ``power_mw`` of ``tex_cache_c0``, ``runs/c0_area.rst``
   * - C4
     - The plan gave a bank 32 KB.
     - minor
     - A bank holds 8 KB.
     - the specification, Derivative C0
   * - C5
     - The workload's timed phases have no fills and its warm-up is bound by the fill port,
       so it cannot show the shared port's cost.
     - minor
     - A test of C0's own mixes hits and misses in one bank and runs the same stimulus on
       B0's and C0's RTL.
     - ``bench-c0-shared-port`` and its bad case
   * - C6
     - The reused coalescer's issue pins sit at B0's bank heights.
     - minor
     - C0's coalescer takes each bank's issue pins on the part of its east edge that faces
       that bank.
     - C0's coalescer floorplan (``issue_pin_spans``)
   * - C7
     - The bank's west edge shrinks to about 89 um, and the response group alone needs about
       26.5 um at B0's pin pitch.
     - minor
     - C0's bank places its own pins, the response group in the south 35% of the edge.
     - ``check-floorplan`` on C0's bank, sign-off of ``tex_bank_c0``
   * - C8
     - The SRAM's read and write data pins lie in two bands of its edge.
     - minor
     - The SRAM stands unflipped at the east edge, so ``rd_out`` faces the response pins at
       the south and ``wd_in`` the fill data pins above them.
     - C0's bank floorplan, ``runs/c0_area.rst``
