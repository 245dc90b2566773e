C0 area, power and the shared port
==================================

C0 replaces each bank's four ``fakeram7_64x256`` with one ``fakeram7_256x256`` and shrinks the
partitions and the box with them (specification, Derivative C0). B0's figures are release
1.3's records. C0's come from the whole sign-off of each level in the release run of commit
3489b04 with an empty build folder, unless a row says otherwise.

Area
----

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um2)
     - Core (um2)
     - Cells (um2)
     - SRAMs (um2)
     - Logic cells
     - Placed cells
   * - B0 ``tex_bank``
     - 17,053 (146.88 x 116.10 um)
     - 16,489
     - 2,980
     - 6,224 (4 x 1,556)
     - 11,892
     - 18,208
   * - C0 ``tex_bank``
     - 10,407 (118.96 x 87.48 um)
     - 9,965 (6,869 in sign-off's count, whose rows end at the SRAM)
     - 2,826
     - 2,793 (1)
     - 11,388
     - 17,165
   * - B0 ``tex_coalescer``
     - 7,745 (42.50 x 182.25 um)
     - 7,264
     - 3,877
     - none
     - 21,153
     - 28,141
   * - C0 ``tex_coalescer``
     - 7,874 (44.66 x 176.31 um)
     - 7,401
     - 3,894
     - none
     - 21,153
     - 27,957
   * - B0 ``tex_cache``
     - 195,364 (S = 442 um)
     - 195,355
     - 9,392 of its own
     - in the banks
     - 43,937
     - 67,339
   * - C0 ``tex_cache``
     - 152,881 (S = 391 um)
     - 152,850
     - 9,224 of its own
     - in the banks
     - 43,937
     - 65,164

The box falls by 21.7%, and the block's cells (four banks, the coalescer and the top) from
112,658 to 110,642 logic cells. The bank outline follows from 54% utilization over 316 rows, which
hold the SRAM and its halo, and the coalescer's from 50% over 645 rows. The derivation of S,
with the west column as its fifth bound, is in the specification (Derivative C0,
Floorplans): the west leg needs 390.2 um and the west column 390.0 um. C0's coalescer
netlist is B0's, byte for byte (``make check-c0-coalescer-netlist``).

.. image:: ../doc/images/tex_cache_c0_routed.png
   :alt: the routed C0 top, an L in a 391 um box

.. image:: ../doc/images/tex_bank_c0_routed.png
   :alt: the routed C0 bank, the SRAM against the east edge

Floorplans and the runs that decided them
-----------------------------------------

Each floorplan was judged at placement and global route from the paths, the congestion
report and the picture.

- Bank, first layout: the SRAM at the east edge, unflipped, with the response pins in the
  south 35% of the west edge beside ``rd_out``. Placement +85.3 ps, global route without
  overflow, routed +53.4 ps. The tree came out at 220 ps when routed, under its 230 ps
  floor, so the root takes two delay cells (254.5 ps routed, skew 17.6 ps).
- Coalescer: 645 rows at 50%, each bank's issue pins on the part of the east edge that
  faces it. The first tree came out at 239.9 ps, under its 240 ps floor, and takes two root
  delay cells (302.7 ps, skew 15.8 ps). Routed +12.9 ps.
- Top, first layout: ``u_bank0`` unmirrored, the crossbar region sized to B0's area.
  Placement +73.6 ps, 50 tracks over capacity at global route, finished at -5.2 ps on an L2
  fill input after the detailed-route hold repair padded 392 endpoints, and sign-off's
  electrical check found 24 slew misses up to 0.49 ns on nets from the crossbar region to
  ``u_bank3``'s relays, 140 um through the channel between ``u_bank2`` and ``u_bank1``.
- Top, second layout: that channel's east mouth closed to the global routes and hold
  repaired only where it misses. 6 tracks over capacity, finished +20.6 ps, but 6 slew
  misses up to 0.34 ns remained: the coalescer's issue buses to ``u_bank3`` took repeaters
  at the junction's north end and ran round the bank column, some 300 um a stage.
- Top, third layout: ``u_bank3``'s issue and credit relays with its fill relay in the
  south strip. 7 tracks over capacity at global route, finished +12.2 ps; sign-off's slack
  and electrical checks pass (setup +20.9 ps, hold +7.2 ps). The top's register skew is
  48.8 ps against its 40 ps target (``signoff/pending``).
- Release run of bc4f908: the bank signed off. The coalescer failed sign-off's electrical
  check, its ``scan_en`` net to the replay entries' clock gates at 0.49 ns of slew against
  0.32 ns, and the top then failed only the levels check, which reads the coalescer's
  verdict; the top's goals passed (152,881 um2, 167.41 mW).
- After it: the coalescer repairs its ``scan_en`` nets on the global routes (slack
  +12.6 ps, hold +8.2 ps, electrical clean at sign-off), and the top, laid out on it with the
  clock leaf balance, gives setup +4.7 ps and hold +8.4 ps at sign-off with a register skew
  of 31.8 ps. A whole sign-off of that top (commit 1ce2293) failed routing and lvs on 3
  shorts that the router had left at the east mouth of the channel between ``u_bank2`` and
  ``u_bank1``, where repaired nets climbed on M7 into the mouth closed on M2 to M6.
- Release run of 3489b04: the mouth closed on M7 as well, and the last stage's router
  retries behind a setting (``runs/c0_clock_skew.rst``). All three levels sign off: bank
  setup +54.2 ps and hold +13.6 ps, coalescer +12.6 and +8.2 ps, top +2.5 and +7.6 ps; the
  box 152,881 um2 and 168.26 mW. The top's register skew is 46.9 ps (``signoff/pending``).

Power
-----

Average power over the testbench's workload run (3,347.077 ns in both steppings), from
sign-off's power check. The counted SRAM term is 6.6 mW for each 64x256 and 26.4 mW for each
256x256, the same 26.4 mW a bank in both.

.. list-table::
   :header-rows: 1

   * - Level
     - B0
     - C0
     - B0 without the counted term
     - C0 without the counted term
   * - ``tex_bank``
     - 34.09 mW
     - 32.61 mW
     - 7.69 mW
     - 6.21 mW
   * - ``tex_coalescer``
     - 8.04 mW
     - 7.99 mW
     - 8.04 mW
     - 7.99 mW
   * - top's own cells
     - 30.88 mW
     - 29.80 mW
     - 30.88 mW
     - 29.80 mW
   * - block
     - 175.26 mW
     - 168.26 mW (goal at most 175.3 mW)
     - 69.66 mW
     - 62.66 mW

Without the count, a bank's SRAM costs what its view charges, 1.345 pJ an edge and its
leakage. C0's bank clocks its one SRAM in every cycle that reads or fills, as often as
B0's four together, and leaks one array's 128.9 uW where B0's leaked four.

The shared port
---------------

``make bench-c0-shared-port`` drives one bank with hits and misses mixed, in four phases
separated by invalidates, and runs the same stimulus on B0's and C0's bank RTL with every
response checked. On seed 1:

.. code-block:: text

   shared port: B0 6435 cycles, C0 6498 cycles, cost 63 cycles (1.0%) over 1600 quads, 1945 hits, 890 fills

Seeds 2 to 4, run by hand, cost 58, 73 and 63 cycles (0.9 to 1.1%). The locked workload
runs 3,347.077 ns on both (``make bench-c0-workload-length``), since its timed phases have
no fills. ``make bench-c0-shared-port-bad`` runs the test on a copy whose data FIFO reads
during a fill write, and fails on the first wrong response.
