Runs
====

Each row is one run of the flow that decided something. Slack is setup at SS
(0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, from the level's
functional constraints. Placement-stage figures use estimated wire parasitics
and ideal clocks, and the top was timed against placement-stage views of its
partitions, so every figure here is an estimate until a routed, extracted
sign-off run replaces it. Hold, global-route overflow and DRC are not measured
before the clock tree and routing, and are left blank.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial synthesis
     - 2a45f3f
     - tex_bank
     - synthesis
     - 0
     - 0
     -
     -
     -
     - 2,067 (12,042 cells)
     - `synthesis_sizing.rst`_
   * - trial synthesis
     - 2a45f3f
     - tex_coalescer
     - synthesis
     - 0
     - 0
     -
     -
     -
     - 2,959 (20,484 cells)
     - `synthesis_sizing.rst`_
   * - trial synthesis
     - 2a45f3f
     - tex_cache
     - synthesis
     - 0
     - 0
     -
     -
     -
     - 6,611 (43,894 cells)
     - `synthesis_sizing.rst`_
   * - trial placement
     - 2a45f3f
     - tex_bank
     - detailed placement
     - 0 (worst +114.1)
     - 0
     -
     -
     -
     - 2,597 (14,277 cells)
     - `placement_trial.rst`_
   * - trial placement
     - 2a45f3f
     - tex_coalescer
     - detailed placement
     - 0 (worst +52.9)
     - 0
     -
     -
     -
     - 3,572 (24,704 cells)
     - `placement_trial.rst`_
   * - trial placement
     - 2a45f3f
     - tex_cache
     - detailed placement
     - 0 (worst +40.9)
     - 0
     -
     -
     -
     - 8,561 (59,476 cells)
     - `placement_trial.rst`_
   * - trial A1 change
     - 2a45f3f
     - tex_bank
     - placement, metal-only change
     - 0 (A1 paths +226.4)
     - 0
     -
     -
     -
     - unchanged
     - `a1_trial_eco.rst`_
   * - clock tree to GDS
     - 6c8e8de
     - tex_bank
     - GDS, views, sign-off timing and layout
     - +59.7 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0
     - 2,824.0 (16,237 cells)
     - `layout_partitions.rst`_
   * - clock tree to GDS
     - 6c8e8de
     - tex_coalescer
     - GDS, views, sign-off timing and layout
     - +33.4 (sign-off)
     - 0
     - +6.3 (sign-off, FF)
     - 0
     - 0
     - 3,743.5 (26,383 cells)
     - `layout_partitions.rst`_
   * - clock tree and global route
     - 6c8e8de
     - tex_cache
     - global route, stopped on overflow
     - +6.1 (tree, estimate)
     - 0
     - -1.1 (tree, FF)
     - 13,596 gcell edges
     -
     - 9,183.9 (65,684 cells)
     - `layout_top_global_route.rst`_
   * - top placement fixes, four runs
     - dff7b6b (scratch copy of the flow)
     - tex_cache
     - global route, stopped on overflow
     - -657.6 (best, global route)
     -
     - -127.3 (best, SS)
     - 14,005 gcell edges (best)
     -
     - 62,634 cells (best run)
     - `layout_top_placement_fix.rst`_
   * - top floorplan, seven runs
     - 654c896 (scratch copy of the flow)
     - tex_cache
     - global route
     - +37.9 to -723.5 (placement, ideal clocks)
     -
     -
     - 56,151 to 1 tracks
     -
     - 56,661 to 57,702 cells after placement
     - `layout_top_floorplan.rst`_
   * - every level to GDS and sign-off
     - c5438de
     - tex_bank
     - GDS, views, SIGNOFF PASS
     - +65.6 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 1 track
     - 0
     - 2,925.3
     - `layout_top_floorplan.rst`_
   * - every level to GDS and sign-off
     - c5438de
     - tex_coalescer
     - GDS, views, SIGNOFF PASS
     - +35.8 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 3,748.6
     - `layout_top_floorplan.rst`_
   * - every level to GDS and sign-off
     - c5438de
     - tex_cache
     - GDS, whole sign-off run FAIL (every miss listed)
     - -99.0 (sign-off)
     - -5,072
     - +3.7 func FF, -73.4 shift SS (sign-off)
     - 1 track
     - 0
     - 10,620.4 (84,133 cells)
     - `layout_top_floorplan.rst`_

   * - top grid, port cells, shift mode, three runs
     - 8773abe
     - tex_cache
     - GDS, sign-off grid, power, ir, slack, electrical, clocks
     - -43.2 (sign-off)
     - -532
     - -3.9 func FF (sign-off)
     - 8 tracks
     - 0
     - 10,591.3 (82,708 cells)
     - `closure_top_grid_ports.rst`_
   * - top clock tree, floorplan trunk (not adopted)
     - a429b1c
     - tex_cache
     - GDS, sign-off clocks and slack
     - +34.1 (sign-off)
     - 0
     - -24.6 func FF (sign-off)
     -
     - 0
     -
     - `clock_tree_top.rst`_
   * - bank clock tree, balance after the SRAM hookup (not adopted)
     - a429b1c
     - tex_bank
     - GDS, sign-off clocks and slack
     - +62.9 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     -
     - `clock_tree_bank.rst`_
   * - partition budgets by interface group (taken back)
     - 2c2b5d9
     - tex_bank, tex_coalescer
     - GDS, sign-off slack, electrical, sdc
     - +59.4, +31.6 (sign-off)
     - 0
     - +10.9, +1.8 (sign-off)
     - 0
     - 0
     -
     - `flat_timing.rst`_
   * - top with the relays held and the stock tree
     - 868df0a
     - tex_cache
     - GDS
     - +0.3 (flow)
     - 0
     - +5.6 FF (flow)
     - 7 tracks
     - 0
     - 10,426.4 (80,974 cells)
     - `closure_top_grid_ports.rst`_
   * - A1 bank change, metal only
     - 3d9d4bf
     - tex_bank_a1
     - GDS, views, sign-off equiv, rtl, frozen, routing, slack, electrical
     - +65.3 (sign-off)
     - 0
     - +13.9 (sign-off)
     -
     - 0
     - 2 spare gates
     - `eco_a1_bank.rst`_
   * - A1 coalescer change, metal only
     - 8defc7c
     - tex_coalescer_a1
     - GDS, views, sign-off equiv, rtl, frozen, routing, slack, electrical
     - +35.8 (sign-off)
     - 0
     - +10.1 (sign-off)
     -
     - 0
     - 11 spare gates
     - `eco_a1_coalescer.rst`_
   * - A1 top, A0's own layout with the A1 partitions
     - 481cb80
     - tex_cache_a1
     - merged GDS, sign-off equiv and rtl
     -
     -
     -
     -
     -
     -
     - `eco_a1_top.rst`_
   * - mutant survivors, partition benches
     - 0701ff2
     - every level
     - sign-off mutants
     -
     -
     -
     -
     -
     -
     - `mutants.rst`_
   * - first release attempt, make signoff on a clean checkout
     - 756d05d
     - all six configurations
     - GDS, whole sign-off runs: A0 partitions PASS, the rest OPEN
     - top -5.2, A1 top -43.3 (sign-off)
     - -6.4 (top)
     - top +7.5 func FF, -14.4 shift SS (sign-off)
     - 7 tracks
     - 0
     - 10,426.4 (80,974 cells, top)
     - `closure_top_grid_ports.rst`_
   * - top, A1 clear budget and reset cells (run 1)
     - b4be850 (first form)
     - tex_cache
     - global route, stopped at the overflow limit
     -
     -
     -
     - 54 tracks
     -
     -
     - `closure_top_reserve_hold.rst`_
   * - top, overflow limit 60 (run 2)
     - b4be850 (second form)
     - tex_cache
     - GDS, sign-off slack and electrical
     - +31.9 (sign-off)
     - 0
     - -3.1 shift FF (sign-off)
     - 54 tracks
     -
     -
     - `closure_top_reserve_hold.rst`_
   * - top, second shift delay cells (run 3)
     - b4be850
     - tex_cache and its A1 set
     - GDS, sign-off slack and electrical, flat timing
     - +31.4 (sign-off)
     - 0
     - +0.9 (sign-off); flat -0.15 SS
     - 34 tracks
     - 0
     - 10,502.3 (flow's count)
     - `closure_top_reserve_hold.rst`_
   * - top, hold repair after routing at 10 ps (run 4)
     - ad26a4c (first form)
     - tex_cache
     - detailed route of the repair, failed
     -
     -
     -
     -
     - 11,371
     -
     - `closure_top_reserve_hold.rst`_
   * - top, hold repair after routing at 4 ps (run 5)
     - ad26a4c
     - tex_cache
     - finished layout, sign-off slack and electrical, flat timing
     - +28.4 (sign-off)
     - 0
     - +9.2 (sign-off); flat passes
     - 34 tracks
     - 0
     - 10,531.1 (flow's count)
     - `closure_top_reserve_hold.rst`_
   * - release attempt cut off by a machine restart
     - dbb6baa
     - all six configurations
     - GDS of every level and both steppings; ``make handoff`` passed at all six; tex_bank
       SIGNOFF PASS; the other runs were lost with the machine
     - as run 5
     -
     -
     - 34 tracks
     -
     -
     - `closure_top_reserve_hold.rst`_
   * - release 1.0, make signoff SIGNOFF_RECORD=1 on a clean checkout, then make handoff
     - 81564c6
     - all six configurations
     - GDS, whole sign-off runs: all six SIGNOFF PASS; own checks pass but for the clock
       trees' skew targets; flat timing passes for both steppings; hand-off passes at all six
       (its manifests name 81564c6-dirty: the run's records and pictures were in the checkout)
     - +28.4 top, +65.6 bank, +35.8 coalescer (sign-off)
     - 0
     - +9.2 top, +13.9 bank, +10.1 coalescer (sign-off); flat passes
     - 34 tracks
     - 0
     - 10,531.1 (82,059 cells, top)
     - `closure_top_reserve_hold.rst`_
   * - spares sized for the finished layout, crosstalk cures off, top segments ahead of the
       partition chains
     - ec6065b
     - all three levels
     - GDS; own spare and scan checks: the top's spares at 3.66%, longest chain 1,331
     - +34.3 top (flow)
     - 0
     - +10.5 top at FF (flow)
     - 8 tracks
     - 0
     - 9,486.2 (67,738 cells, top)
     - `spares_scan_release_1_1.rst`_
   * - release 1.1 attempt with the segments ahead, make signoff SIGNOFF_RECORD=1 on a clean
       checkout, stopped after the top
     - bef3118
     - all six configurations
     - GDS; bank and coalescer SIGNOFF PASS; top SIGNOFF FAIL on equiv and rtl (20 partition
       scan inputs differ from the RTL), so the segments went behind the partitions
     -
     -
     -
     -
     - 0
     -
     - `spares_scan_release_1_1.rst`_
   * - release 1.1 attempt with the segments behind, stopped after the A1 partitions
     - ed21154
     - all six configurations
     - GDS; five configurations SIGNOFF PASS; top SIGNOFF FAIL on exceptions (the false path
       to the scan outputs matched no path with scan_en low), moved to the flow's constraints
     - +23.7 top (sign-off)
     - 0
     - +11.2 top (sign-off)
     -
     - 0
     - 9,496.1 (top)
     - `spares_scan_release_1_1.rst`_
   * - release 1.1, make signoff SIGNOFF_RECORD=1 on a clean checkout, then make handoff
     - da48e4c
     - all six configurations
     - GDS, whole sign-off runs: all six SIGNOFF PASS; own checks pass but for the clock trees'
       skew targets (bank 37.1 ps, top 75.5 ps); flat timing passes for both steppings;
       hand-off passes at all six
     - +23.9 top, +61.2 bank, +39.4 coalescer (sign-off)
     - 0
     - +9.7 top, +13.7 bank, +7.1 coalescer (sign-off)
     -
     - 0
     - 9,517.1 (67,608 cells, top)
     - `spares_scan_release_1_1.rst`_
   * - B0 trial at 909 ps, every level to GDS, sign-off slack and clocks
     - f06fd7f
     - all three B0 levels
     - GDS; sign-off slack passes at the partitions and misses by 1.0 ps at one top endpoint
       (L2 credit input); flat timing passes
     - -1.0 top, +1.8 bank, +7.8 coalescer (sign-off)
     - -1.0 top
     - +9.5 top, +2.7 bank, +6.5 coalescer (sign-off)
     - 15 tracks (top)
     - 0
     - 9,532.8 (68,327 cells, top)
     - `b0_speed_grade.rst`_
   * - B0 second layout, setup margins on the routes, spare tie nets held
     - b6d49f3
     - all three B0 levels
     - GDS; sign-off slack, electrical and the top's clocks pass; flat timing passes
     - +27.9 top, +1.9 bank, +7.8 coalescer (sign-off)
     - 0
     - +4.0 top, +2.5 bank, +6.5 coalescer (sign-off)
     - 7 tracks (top)
     - 0
     - 9,391.2 (66,931 cells, top)
     - `b0_speed_grade.rst`_
   * - B0 top clock trees: trunk, trunk routed first, M7 spine over u_coalescer, stock on
       M5 to M7
     - b6d49f3 and the variants
     - tex_cache (B0)
     - global route before its repair; only the stock tree on M5 to M7 was routed (skew
       54.5 ps, setup -0.1 ps), and none was adopted
     - -122.6 stock, -138.7 trunk, -126.6 routed first, -302.6 M7 spine (global route)
     - -1,741 stock, -13,092 trunk, -15,104 routed first, -5,495 M7 spine
     -
     -
     -
     -
     - `b0_speed_grade.rst`_
   * - release 1.2, make signoff SIGNOFF_RECORD=1 on a clean checkout, then make handoff
     - d20477a
     - all nine configurations
     - GDS, whole sign-off runs: all nine SIGNOFF PASS; A0 and A1 files equal release 1.1's;
       own checks pass but for the clock trees' skew targets (A0 bank 37.0 ps, A0 top 75.5 ps,
       B0 top 58.0 ps); flat timing passes for every stepping; hand-off passes at all nine
     - +27.9 top, +1.9 bank, +7.8 coalescer (B0, sign-off)
     - 0
     - +4.0 top, +2.5 bank, +6.5 coalescer (B0, sign-off)
     -
     - 0
     - 9,391.2 (66,931 cells, B0 top)
     - `b0_speed_grade.rst`_
   * - B0 finish stage with sign-off's extraction, on copies of the release 1.2 routed
       databases
     - d20477a databases
     - tex_bank, tex_cache (B0)
     - finished database (finish stage only); port paths within 1.1 ps of sign-off
     - +2.1 bank, +27.5 top (flow, against +1.9 and +27.9 at sign-off)
     - 0
     - +2.4 bank, +3.9 top (flow, FF)
     -
     -
     -
     - `b0_extraction_gap.rst`_
   * - B0 bank with SRAM clock gates hung on the tree as A0's SRAM buffers
     - trial before e61e6d2
     - tex_bank (B0)
     - finished; register skew 54.6 ps, 1,277 hold cells
     - +19.6
     - 0
     - +2.9 (FF)
     -
     - 0
     - 3,002.7 (18,489 cells)
     - `b0_power.rst`_
   * - B0 with each gate fed by its own buffer, root delay cells, scan_en repair and release
       1.2's bank pins
     - e61e6d2
     - tex_bank, tex_cache (B0)
     - finished
     - +20.0 bank, +13.3 top
     - 0
     - +4.1 bank, +7.8 top (FF)
     - 0
     - 0
     - 2,980.2 bank, 9,392.3 top
     - `b0_power.rst`_
   * - B0 bank with its stall net kept from repair on the global routes
     - trial on e61e6d2
     - tex_bank, tex_cache (B0)
     - finished; the top's global-route repair took 4,033 hold buffers
     - -121.3 top
     - -2,145.2 top
     - +7.9 top (FF)
     -
     -
     -
     - `b0_power.rst`_
   * - C0 bank and coalescer, first trees
     - trial before ae328cb
     - tex_bank, tex_coalescer (C0)
     - finished; bank tree 220 ps routed, coalescer 239.9 ps at the tree stage, under their
       floors
     - +48.1 bank
     - 0
     - +17.2 bank (FF)
     - 0
     - 0
     - 2,827.9 bank
     - `c0_area.rst`_
   * - C0 top, first layout
     - ae328cb
     - tex_cache (C0)
     - finished; 24 slew misses at sign-off
     - -5.2 (sign-off -7.1)
     - -5.2
     - +7.9 (FF)
     - 50
     - 0
     - 9,289.6
     - `c0_margins.rst`_
   * - C0 top, channel mouth closed, hold padding off
     - bc4f908 without its relay change
     - tex_cache (C0)
     - finished; 6 slew misses at sign-off
     - +20.6 (sign-off +22.0)
     - 0
     - +6.4 (FF)
     - 6
     - 0
     - 9,260.0
     - `c0_area.rst`_
   * - C0 top, u_bank3's issue and credit relays in the south strip
     - bc4f908
     - tex_cache (C0)
     - finished; sign-off slack and electrical pass
     - +12.2 (sign-off +20.9)
     - 0
     - +6.7 (FF)
     - 7
     - 0
     - 9,210.8
     - `c0_area.rst`_
   * - C0 top with a buffer on each leaf clock net of the ring region and the junction
     - trial on bc4f908
     - tex_cache (C0)
     - finished; register skew 49.4 ps, not kept
     - +8.8
     - 0
     - +9.6 (FF)
     - 9
     -
     - 9,178.1
     - ``signoff/pending``
   * - C0 top with a buffer on each leaf clock net of the ring region, the junction and the L2
       region
     - trial on bc4f908
     - tex_cache (C0)
     - finished; register skew 46.4 ps, not kept
     - +7.3
     - 0
     - +9.0 (FF)
     - 5
     -
     - 9,195.3
     - ``signoff/pending``
   * - C0 coalescer with its scan_en nets repaired, top with the clock leaf balance
     - 7af53de
     - tex_coalescer, tex_cache (C0)
     - finished; sign-off slack and electrical pass, top skew 31.8 ps
     - +12.6 coalescer, +4.7 top (sign-off)
     - 0
     - +8.2 coalescer, +8.4 top (sign-off)
     -
     - 0
     - 3,894.4 coalescer, 9,241.2 top
     - `c0_clock_skew.rst`_
   * - C0 top, whole sign-off of the head layout
     - 1ce2293
     - tex_cache (C0)
     - whole sign-off: routing and lvs fail on 4 router faults (3 shorts) at the mouth of the
       channel between u_bank2 and u_bank1
     - +4.7 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 8
     - 5
     - 9,241.2
     - `c0_clock_skew.rst`_
   * - C0 top, the channel's mouth at half capacity, router retries
     - trial on 1ce2293
     - tex_cache (C0)
     - finished; sign-off electrical fails, 0.42 ns of slew on a net through the channel
     - +7.1
     - 0
     - +7.9 (FF)
     - 30
     - 0
     - 9,224.6
     - `c0_clock_skew.rst`_
   * - C0 top, the channel's mouth at 0.75 of its capacity
     - trial on 1ce2293
     - tex_cache (C0)
     - stopped in the repair stage; 6 router faults after the route stage
     -
     -
     -
     - 4
     - 6
     - 9,156.7 (route stage)
     - `c0_clock_skew.rst`_
   * - C0 top, the channel's mouth closed on M7 as well
     - 3489b04
     - tex_cache (C0)
     - finished; sign-off slack, electrical, routing and lvs pass, register skew 46.9 ps
     - +4.3 (sign-off +2.5)
     - 0
     - +7.5 (FF) (sign-off +7.6)
     - 24
     - 0
     - 9,224.4
     - `c0_clock_skew.rst`_
   * - release 1.4 attempt, make signoff SIGNOFF_RECORD=1 on a clean checkout, then make
       handoff
     - bc4f908
     - all twelve configurations
     - GDS, whole sign-off runs: A0, A1, B0 and C0's bank SIGNOFF PASS, A0, A1 and B0 files
       equal to their releases; C0's coalescer fails electrical (scan_en slew), C0's top
       levels only; hand-off passes at all four steppings
     - +20.9 top, +54.2 bank, +14.2 coalescer (C0, sign-off)
     - 0
     - +7.2 top, +13.6 bank, +9.1 coalescer (C0, sign-off)
     - 7
     - 0
     - 9,210.8 (65,206 cells, C0 top)
     - `c0_area.rst`_
   * - release 1.4, make signoff SIGNOFF_RECORD=1 on a clean checkout, then make handoff
     - 3489b04
     - all twelve configurations
     - GDS, whole sign-off runs: all twelve SIGNOFF PASS, A0, A1 and B0 files equal to their
       releases; own checks pass but for the clock trees' skew targets (C0 top 46.9 ps); flat
       timing passes for every stepping; hand-off passes at all four steppings
     - +2.5 top, +54.2 bank, +12.6 coalescer (C0, sign-off)
     - 0
     - +7.6 top, +13.6 bank, +8.2 coalescer (C0, sign-off)
     - 24
     - 0
     - 9,224.4 (65,164 cells, C0 top)
     - `c0_area.rst`_

.. _synthesis_sizing.rst: synthesis_sizing.rst
.. _placement_trial.rst: placement_trial.rst
.. _a1_trial_eco.rst: a1_trial_eco.rst
.. _layout_partitions.rst: layout_partitions.rst
.. _layout_top_global_route.rst: layout_top_global_route.rst
.. _layout_top_placement_fix.rst: layout_top_placement_fix.rst
.. _layout_top_floorplan.rst: layout_top_floorplan.rst
.. _closure_top_grid_ports.rst: closure_top_grid_ports.rst
.. _clock_tree_top.rst: clock_tree_top.rst
.. _clock_tree_bank.rst: clock_tree_bank.rst
.. _flat_timing.rst: flat_timing.rst
.. _eco_a1_bank.rst: eco_a1_bank.rst
.. _eco_a1_coalescer.rst: eco_a1_coalescer.rst
.. _eco_a1_top.rst: eco_a1_top.rst
.. _mutants.rst: mutants.rst
.. _closure_top_reserve_hold.rst: closure_top_reserve_hold.rst
.. _spares_scan_release_1_1.rst: spares_scan_release_1_1.rst
.. _b0_speed_grade.rst: b0_speed_grade.rst
.. _b0_extraction_gap.rst: b0_extraction_gap.rst
.. _b0_power.rst: b0_power.rst
.. _c0_area.rst: c0_area.rst
.. _c0_margins.rst: c0_margins.rst
.. _c0_clock_skew.rst: c0_clock_skew.rst
