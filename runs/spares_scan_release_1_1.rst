Spare share, scan balance and the top's repair buffers
======================================================

Release 1.0 met every sign-off bar but two of the specification's own rules. The finished
top carried spare groups of 2.79% of its cell area against 3%, and the top's two ``core_clk``
scan chains held 4,184 and 4,185 flops against 1,060 in a bank chain, so every pattern
shifted four times longer than the partitions needed.

Cause
-----

The spare groups were counted from the cell area at spare insertion, with a 15% margin for
the repair still to come. The top's cells then grew by 26% to the finished layout, and the
growth came mostly from one step. By kind, from the placed and the finished DEF of the
release 1.0 run (cell count and area):

.. list-table::
   :header-rows: 1

   * - Cells
     - Placed
     - Finished
     - Added (um2)
   * - buffers of repair on the global routes (``load``)
     - 492
     - 17,800
     - 1,487
   * - hold buffers
     - 0
     - 6,186
     - 519
   * - clock tree
     - 0
     - 745
     - 126
   * - port delay cells
     - 0
     - 953
     - 88
   * - timing repair and long-wire repeaters
     - 9,427
     - 9,198
     - -80
   * - all standard cells
     - 57,078
     - 82,059
     - 2,144

The route stage's log gave the reason for the first row::

   [INFO RSZ-9972] Found 14964 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 19081 buffers in 16662 nets.

The router's repair cures nets into and over hardened blocks against crosstalk, which no
limit of the specification asks for and sign-off does not judge. Run on the routed release
database with the cures off, the same repair put in 166 buffers, and the worst setup slack
before timing repair was -56 ps against -465 ps with them.

The top's chains were two bands of its own flops, because the partitions' chains ran
straight from the scan ports to their pins.

Fix
---

* The crosstalk cures are off at every layout stage (the tool's README names the setting).
* Each level states the growth *g* of its cells other than spares from spare insertion to
  the finished layout, and the groups are sized for 3.5% of that (specification, Spare cells
  and the A1 respin). The grid is trimmed to the count, since the bank's SRAMs left holes
  that made it overshoot, and the reach rule adds groups where a flop would be left too far.
* Spare flops take the clock of the nearest functional flop once the flops are legal, so that
  the ring region's ring and core flops are told apart, synchronizer stages left out.
* Each ``core_clk`` chain through a partition gets a segment of top flops behind it, and
  chains 20 and 21 take the rest, all within 1% of the mean (specification, Scan and clock
  gating).
* The bank adopts the balance pass of its clock tree record and a hold repair on its detailed
  routes, which the top already had.

Results
-------

Flow figures at SS (setup) and FF (hold) on extracted parasitics, but where sign-off is
named. The first run used the top's growth of release 1.0 (1.28), the second and the release
the 1.13 that the first run measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Top cells (area um2)
     - Top spares
     - Bank spares
     - Coalescer spares
     - Longest chain
     - Top setup / hold (ps)
     - Top skew (ps)
   * - release 1.0 (81564c6)
     - 82,059 (10,531.1)
     - 2.79%
     - 3.10%
     - 3.39%
     - 4,185
     - +28.4 / +9.2 (sign-off)
     - 80.7
   * - first run (flow of 2eabd5f)
     - 66,860 (9,402.5)
     - 4.15%
     - 3.91%
     - 3.54%
     - 1,334
     - +31.9 / +10.5
     - 85.7
   * - second run (flow of ec6065b)
     - 67,738 (9,486.2)
     - 3.66%
     - 3.57%
     - 3.52%
     - 1,331
     - +34.3 / +10.5
     - 77.5
   * - release 1.1 (da48e4c), segments behind the partitions
     - 67,608 (9,517.1)
     - 3.67%
     - 3.57%
     - 3.52%
     - 1,331
     - +23.9 / +9.7 (sign-off)
     - 75.5

The shift check flushed all 23 chains of the second run's layout and of the release, 102 to
1,331 flops. In the release's A1 layouts the spare check counts 12 cells of two top groups as
used although no change touched them: repair put a buffer on their tie nets, and the check
takes any input off its group's tie net for a use. Their share left, 3.65%, is therefore
understated, not overstated. The
top's hold buffers rose from 6,186 to 7,203, and the cells that the crosstalk repair had put
in are gone: 916 repair buffers against 17,800.

Found on the way
----------------

* The segments first went ahead of the partition chains. Sign-off's equiv and rtl checks of
  that top then failed on the partitions' scan inputs, which no longer followed the ports in
  the functional mode::

     fail macros: 20 of 1931 macro inputs differ from the synthesised netlist: u_coalescer/scan_in[0], ...

  The ``[[inserted]]`` entry names top ports only, so the segments now follow the partition
  chains, and the partitions' scan inputs stay on the ports as in the RTL. The figures of both
  runs above are from the segments ahead, and the shift check traced those chains.
* Timing-driven placement had put inverter pairs on three scan inputs of ``u_bank2`` before
  the chains were stitched, so the stitch took those chains for chains without a partition
  and forked them. The stitch now follows inverters as well as buffers, replaces them with
  the segment, and stops unless every partition's scan output is found.
* The repair had rebuilt the inverter pair that drives the bank's stall term and left its
  name on the complement of the full flag. The A1 script read it as the flag, and the A1
  netlist failed equivalence at ``hit_event``. The three nets of the change are now kept as
  synthesis wrote them.
* Make did not remake an A1 GDS when its DEF changed, because the DEF comes from a recipe
  without one of its own. A rebuilt A0 coalescer then failed the XOR against a stale A1 GDS.
  Those steps now go by content stamps.

Not run
-------

The two ideas for the top's spine that the clock tree record left untried, a clock pre-route
of the trunk and a spine on M7 over ``u_coalescer``, were not run for this release. Both need
the floorplan trunk, which is not in the flow (see the top's clock tree record), and the
stock tree routed at 77.5 ps here against 80.7 ps in release 1.0.
