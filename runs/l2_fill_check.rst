L2 fills for ids that are not outstanding
========================================

A fill whose id has no outstanding request must be dropped and set STATUS.FILL_UNEXPECTED
(*Seine-TEX interface*, L2 fill port). Each bank marked a fill-table entry sent in the cycle in
which it passed the entry to the top, where the request can still wait in the L2 arbiter's
two-entry buffer of that bank (and in ``u_bank3``'s relay before it) without having left on the
port. A fill for such an id reached the bank, passed its check and was written as the sector's
data. The testbench's ``fill_for_waiting_request`` case at the end of the ``registers`` run
shows it on every stepping: one credit, four misses in one bank, fills for the bank's other
seven ids. On the RTL of 63fade3 the run fails with STATUS reading 1 after the clear.

Where the mend sits
-------------------

A mend in the bank was tried first: a further entry state for entries that have left the bank
but not the top's buffer, which turn sent when the bank's L2 credit comes back. The top returns
that credit, in order, as the buffer entry leaves on the port. The top-level case then passes,
but the bank's own testbench fails both of its runs (``traffic`` seeds 1 and 2, "a fill was
reported unexpected" from cycle 48). That bench lets L2 return a fill before the bank's credit,
as the bank's port table allows, so a bank alone cannot tell a buffered entry from one on the
port. Only the top sees the port.

The L2 arbiter now keeps one bit per id, set when the request leaves on the port and cleared at
that id's fill, and passes a fill to its bank only for a set bit. Any other fill is dropped at
the top and sets STATUS.FILL_UNEXPECTED. The bank RTL is unchanged, so every partition stays as
released, and the top changes in every stepping.

Synthesis
---------

The first form of the check sat in the fill register's own input logic, and synthesis then
built each top about 10,600 cells larger (54,671 for A0, 54,516 for B0 and C0). B0's top left
3,029 tracks of global-route overflow and A0's 118. Trial syntheses of B0's top, each a copy of
its RTL with one change, gave:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
   * - release 1.3, no check
     - 43,937
   * - check in the fill register's input logic
     - 54,516
   * - outstanding bits kept, valid not gated
     - 43,770
   * - check on a register of its own, gating the valid at the output (kept)
     - 44,132
   * - the same with one register per bank
     - 50,764
   * - check read from the registered fill, one cycle behind the port
     - 50,733 (50,474 with the mux written as AND-OR, 50,802 with another synthesis seed)
   * - the kept form, with the bits cleared from the registered fill (not laid out as the
       kept form; see below)
     - 44,365
   * - B0 and C0: registers for the L2 inputs written inside the L2 arbiter
     - 51,339 (51,303 and 51,385 with two other seeds, 51,070 built for area, 51,403 with
       the operators of the 44,365 build)
   * - B0 and C0: the same registers as a pipe register in the top, ahead of the arbiter
       (kept for B0 and C0)
     - 44,689

The structure behind the growth was not found. Each large build differs from the small ones
across the whole top, mostly in the crossbar's multiplexers (some 4,900 more ``OA331x1``,
2,700 more inverters), and the synthesis record of the two builds differs in one choice of
cover, not in any operator. The kept form adds 195 cells over release 1.3, and its fill
register's input logic is as it was.

Layouts of the tops
-------------------

Every partition's files equal its release (``make check-release-hashes``: the 12 A0 and A1
and the 6 B0 partition files), so only the tops were laid out again, each from its own
settings. The A0 top, and with it the A1 top, closed on the first run. The 909 ps tops did not:
the L2 inputs arrive 550 ps into the cycle, and the fill id now passes a 32-way lookup of the
outstanding bits before its register. Each row below is one run of the top from floorplan to
final layout, with the worst slack at SS by the flow's extraction and the worst paths.

.. list-table::
   :header-rows: 1

   * - Top
     - Change to the settings
     - Setup, hold (ps)
     - Register skew
     - Worst paths
   * - A0
     - none
     - +27.8, +19.8
     - 45.7 ps
     - none failing
   * - B0
     - none
     - -139.2, +25.5
     - 66.3 ps
     - ``l2_req_credit`` to the overflow flag, placed 300 um from the pin; three paths
       between the crossbar and the banks (-63 to -91) on the skew
   * - B0
     - L2 credit registers held at the L2 pins, leaf balance as in C0, two root buffers
     - -35.3, +15.8
     - 45.9 ps
     - the fill check's registers (-35); ``l2_fill_data`` inputs (-25) behind hold buffers
   * - B0
     - the fill check's registers and outstanding bits held at the pins as well
     - -24.0, +19.5
     - 43.6 ps
     - two outstanding bits (-24.0 and -2.1), from ``l2_fill_id[4]`` through four hold
       buffers shared with registers on later clocks
   * - B0
     - only the fill check's two registers and the credit registers held
     - -79.0 at placement
     -
     - the lookup placed by the outstanding bits, 150 um from the pins; stopped
   * - B0
     - every L2 arbiter register held at the pins
     - -197.1 after routing
     -
     - the arbiter's paths to the banks; stopped
   * - C0
     - none
     - -41.7, +18.1
     - 51.1 ps
     - the fill check's registers (-41.7, clocked 90 ps ahead of the port reference); texel
       registers (-22 to -28)
   * - C0
     - the fill check's registers, outstanding bits and credit registers held at the pins
     - global route left 65 tracks over on 32 gcell edges
     -
     - at the east mouth of the channel between ``u_bank2`` and ``u_bank1``; stopped

A form of the check that reads the registered fill, one cycle behind the port, was laid out
on B0 and C0 as well, since it takes the lookup off the input cycle. Synthesis built it with
50,733 cells (table above). After repair on the global routes B0 stood at -11.1 ps and C0 at
-288.3 ps, and both runs were stopped during detailed routing, C0's with 236 violations left
at its ninth iteration. The form is not kept.

The B0 row kept in the settings is the third, which leaves two outstanding bits at -24.0 and
-2.1 ps. By the fast corner's hold paths from ``l2_fill_id[4]`` on that layout, its hold
buffers serve the fill check's own register and the fill register (+7.9 and +8.5 ps of hold
left), and they delay the clear of the outstanding bits as well, which is what misses setup.

A further form takes the clear off the input cycle: the outstanding bits clear
from the registered fill, a cycle later, and the lookup masks the id that was taken in the
cycle before. A trial synthesis of B0's top gave 44,365 cells. Over random traffic it drives
what A0's arbiter drives except where a bank sends an id again in the cycle after its fill
was taken, which a bank cannot do, since its entry frees only once the fill is written; a
comparison that keeps to the banks' rules has not been written. Laid out on B0 with the kept
settings (a copy of the tree, outside the repository), it ended at -17.0 ps of setup at SS
(TNS -359 ps) and -0.5 ps of hold at FF by the flow's extraction, on the L2 inputs alike: the
fill check's register, the credit counter and the fill data each miss by 13 to 17 ps, with
42.4 ps of register skew and an insertion delay of 649.1 ps.

Registers at the L2 port (B0 and C0)
------------------------------------

On the B0 layout of 3f6184c, the fast corner's hold paths and the slow corner's setup paths
of every register that takes an L2 input were read together (the flow's extraction). Setup
at SS plus hold at FF came to 28 to 59 ps for the fill data registers, 14 ps for the fill
check's register and -7 ps for the worst outstanding bit. The input window is 550 ps wide
(maximum 550 ps, minimum 0 ps, against the same reference register), and the clock reaches
the reference and the capture register through some 600 ps of tree at SS with 5% derate on
each, so both checks are tight on every L2 input. Where a register's cone from the inputs
holds short paths beside long ones, the short paths need hold delay, and a delay cell at the
input or at the register's D pin lies on the long paths too: on that layout three cells on
``l2_fill_id[4]``, which the fill check's register and the fill register needed, and one at
the D pin of ``outstanding_q[22]`` held 70 ps of its 228 ps path at SS. No placement or tree
setting takes that delay off the long paths, and each form of the check left a lookup or a
decode in the cone.

B0 and C0 therefore take the L2 inputs into registers at the port with no logic in front of
them: the fill (valid, id and data) into a pipe register, ``u_l2_fill_port``, and
``l2_req_credit`` into ``port_credit``. The arbiter reads them a cycle later, and its
outstanding bits are set from the request registers, so they follow the port a cycle behind
as the fill does (specification, Speed grade B0, L2 port registers). The B0 and C0 benches
pass with it (``signoff run --only design,bench``: 16 of 16 items each). Written inside the
arbiter, the registers made synthesis build the large form of the top (51,339 cells); as a
pipe register in the top they build with 44,689 (table above).

Each top was laid out once from this RTL, B0 with the L2 arbiter no longer held at the pins
and C0 with its settings as they were:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup at SS
     - Hold at FF
     - Register skew
     - Insertion delay
     - Worst setup paths
   * - B0
     - +19.9 ps
     - +2.6 ps
     - 45.7 ps
     - 637.5 ps
     - the port's fill data registers, from ``l2_fill_data``
   * - C0
     - +4.4 ps
     - +2.1 ps
     - 27.6 ps
     - 553.9 ps
     - the ``u_bank3`` fill relay, from the fill register

These figures are the flow's, on its extraction of the final layouts of 74e0a91.

Whole sign-off of the B0 top on that layout passed slack, corners, power and mutants and failed
two items. Electrical: 18 spare inputs of group 282 at 0.82 ns of slew at SS against 0.32 ns.
The reach rule of the spare plan had put the group where a flop stood over ``u_bank2`` after
global placement, and legalization spread its cells over the bank's west, south and east sides,
with its tie net between them. The B0 top now sets ``spare_places_in_rows``, which moves such a
place to the nearest point where the group's row span is clear of partitions and placement
blockages (27 of 305 groups in the next placement, 9 of them off ``u_bank3``). C0's top, whose
electrical check passed, keeps the rule of its release, and its placement and the B0
partitions' came out byte for byte as before. Crossings: ``core_rst_n`` reached
``core_rst_dist_q`` in func on both tops. Synthesis built the scan bypass of the reset
synchronizer as one ``OA222``, (~scan_mode | core_rst_n) & (scan_mode | stage2_q) &
(core_rst_n | stage2_q), whose third term is redundant: with ``scan_mode`` held at 0 the
register's input is ``stage2_q`` whatever ``core_rst_n`` does. The B0 and C0 configurations
list the path as scheme ``other`` with that reason, which sign-off takes on the reason alone.
A0's netlist maps the multiplexer to an ``AO21`` that the case analysis blocks.

The B0 top was then laid out three more times, each from the settings of the commit named:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Setup at SS, hold at FF
     - Register skew
     - Result
   * - 6605a70
     - spare groups moved off the partitions
     - +4.8, +9.4 ps
     - 40.2 ps
     - flat timing: ``scan_in[21]`` into its first flop at -0.28 ps of hold at FF in the shift
       mode, which the flow's constraints cut
   * - (not committed)
     - a second delay cell on ``scan_in[21]``
     - -2.9, +9.0 ps
     - not read
     - five paths from ``l2_fill_data`` into the port's registers, each through a port delay
       cell; the detailed-route stage had padded 747 narrow hold ends with 440 buffers
   * - (not committed)
     - no padding on the detailed routes (hold margin -0.01 ps, as in C0)
     - -2.7, +8.6 ps
     - 38.2 ps
     - the same five paths, with some 25 ps of hold left at FF
   * - 09192f4
     - port delay cells on paths under 5 ps of setup swapped to LVT where 5 ps of hold stays
     - +2.2, +8.7 ps
     - 38.2 ps
     - 10 cells swapped, none kept back for hold

These are the flow's figures, on the extraction that sign-off runs; for C0 the two agreed to
the tenth of a picosecond on hold. The C0 top's whole sign-off on the layout of 74e0a91 gave
SIGNOFF PASS at setup +4.0 ps and hold +2.1 ps, 167.6 mW and 1.52% of static IR drop. The
B0 top's whole sign-off on the layout of 09192f4 (with every time-out tripled, after a first
run whose constraint audit ran past its 60 minutes while CI shared the machine) gave SIGNOFF
PASS at setup +4.1 ps and hold +9.1 ps, 175.7 mW and 1.19%.

Hand-off constraints
--------------------

The hand-off named a stepping's constraint files by a suffix that A1 lacks, so the A1 bank's
SDC and timing views were written from A0's constraints, which keep an 880 ps bound through
``u_tag_loop.tag_hit`` and ``sector_valid`` that A1's drop. The hand-off check now compares
the constraints each view was written from, as the manifest records them, with the mode's
file in the level's sign-off configuration. Before the hand-off took its files from the
configuration, it failed on the A1 bank (``make handoff-a1-tex_bank`` on the layouts of
5f334bc):

.. code-block:: text

   FAIL constraints: tex_bank.func.sdc written from constraints/tex_bank.func.sdc, signoff/tex_bank_a1.toml signs off func with constraints/tex_bank_a1.func.sdc
   FAIL constraints: tex_bank.shift.sdc written from constraints/tex_bank.shift.sdc, signoff/tex_bank_a1.toml signs off shift with constraints/tex_bank_a1.shift.sdc
   FAIL constraints: tex_bank_fast.lib written from constraints/tex_bank.func.sdc, signoff/tex_bank_a1.toml signs off func with constraints/tex_bank_a1.func.sdc
   FAIL: 5 failed, hand-off of tex_bank in build/handoff/a1/tex_bank

and after it, ``make handoff-a0 handoff-check-bad handoff-a1`` passed every level of both
steppings.
