Top closure: the A1 clear path, the reset pins and hold after routing
=====================================================================

Five runs of the top from the floorplan to its finished layout, on the partitions of the
release run of 756d05d, which were rebuilt unchanged (the same final timing, clock and cell
figures). Each run's figures come from ``signoff run signoff/tex_cache.toml --only
slack,electrical`` on its layout, unless the table says otherwise.

Before
------

The release run of 756d05d left these misses at the top::

   tex_cache     setup    -5.2 ps at SS, l2_fill_data[155] to u_l2_arbiter.fill_data (3 endpoints)
   tex_cache     removal -14.4 ps at SS in shift, core_rst_n to u_core_reset_sync
   tex_cache_a1  setup   -43.3 ps at SS, u_registers.status_clear to u_coalescer/status_clear
   flat timing   hold    -24.2 ps at SS and -3.6 ps at FF in shift, inside the top

Causes
------

``status_clear``. The A0 coalescer reads nothing from its ``status_clear`` input: synthesis
removes the unread clear register, and the A1 change takes a spare flop for it. The A0 view
therefore has no arc on that pin, the top's flow left the net untimed, and design repair
strung it with eleven small buffers over the 520 um from the register near the ring corner
to the pin on the coalescer's south edge: 811 ps from the register's clock pin, against
733 ps that the A1 view leaves (a laypnr session with the A1 views read 77.7 ps of miss;
sign-off, 43.3 ps).

L2 fill inputs. Both the port's delay cell (104 ps at SS) and a delay cell from hold repair
(115 ps) stand on ``l2_fill_data[155]``, and the register's clock arrives 78 ps before the
reference at SS. The flow's own timing read +0.3 ps on that path, sign-off -5.2 ps.

``core_rst_n``. In the shift mode the reset reaches the synchronizer's reset pins directly,
and the flow's constraints cut it there. The port also gates ``l2_req_valid`` within 450 ps
in the functional mode (103 ps to spare), so a delay cell at the port would break that path.

Fixes
-----

- The flow's constraints hold the net into ``u_coalescer/status_clear`` to the partition's
  outside budget of 650 ps from the launching register's clock pin
  (``constraints/tex_cache.flow.sdc``, with its reason).
- ``core_rst_n`` gets its delay cell in front of the synchronizer's reset pins alone
  (``shift_hold_loads``).
- Repair on the global routes keeps 10 ps of setup, twice the gap between the flow's
  extraction and sign-off's on the L2 inputs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - the three fixes above
     - global routing left 54 gcell edges one track over, all in the crossbar region, above
       the limit of 10; the run stopped there
   * - 2
     - overflow limit 60, with its reason in the settings
     - routed; setup +31.9 ps at SS; ``status_clear`` and ``core_rst_n`` pass; shift misses
       at FF: hold -3.1 ps from ``scan_in[20]`` to its first flop and removal -0.9 ps from
       ``ring_rst_n`` to its synchronizer
   * - 3 (b4be850)
     - a second delay cell on ``scan_in[20]`` and ``ring_rst_n``
     - setup +31.4 ps, hold +0.9 ps, electrical passes; the A1 top's slack passes with the
       same figures. Flat timing: hold -5.7 ps at SS in both modes (see below), and -0.15 ps
       once the reference was mended, on a scan path that detailed routing took from +23.1 ps
       on the global routes to -0.1 ps
   * - 4
     - hold repair on the detailed routes, margin 10 ps
     - repair found 216 endpoints below the margin and added 1,881 cells; the incremental
       global route overflowed and detailed routing ended with 11,371 violations after fill,
       and extraction stopped on 1,199 faults
   * - 5 (ad26a4c)
     - margin 4 ps
     - one endpoint below 0 (-0.15 ps), 271 cells added, 319 resized, 1,165 nets routed
       again, 0 router violations after fill; setup +28.4 ps, hold +9.2 ps, electrical
       passes; flat timing passes in all four sessions

Flat timing's reference
-----------------------

The top's port delays count from the register nearest the mean clock arrival. Read flat,
with the partitions as netlists, the mean took in their registers too and fell from 610 ps
to 510 ps at SS, so every top input lost about 100 ps of hold against the block's own
budgets: the L2 credit and fill inputs missed by 5.7 ps in flat timing alone. The flat
session now reads the reference pins from the constraints that the layout flow wrote with the
final layout (``u_assembly.g_record[0].entry_q[15]`` for ``core_clk``,
``u_ring_node.ring_out_data[17]`` for ``ring_clk``), names them in each report, and the check
fails a report that lacks them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of 756d05d
     - Run 5 (ad26a4c)
     - Release run of 81564c6
   * - setup at SS
     - -5.2 ps
     - +28.4 ps
     - +28.4 ps
   * - hold, worst of both modes and corners
     - +7.5 ps at FF in the functional mode; -14.4 ps removal at SS in shift
     - +9.2 ps
     - +9.2 ps at FF; removal of ``ring_rst_n`` +35.3 ps at FF
   * - A1 top, setup at SS
     - -43.3 ps
     - passes with A0's figures (run 3)
     - +28.4 ps, SIGNOFF PASS
   * - flat timing, hold (func SS / func FF / shift SS / shift FF)
     - +19.4 / +5.6 / -24.2 / -3.6 ps
     - +26.7 / +7.1 / +5.2 / +2.2 ps
     - the same, and A1 the same to 0.01 ps
   * - cells of the top, cell area
     - 80,974 placed, 10,426 um2
     - 82,059 placed before fill in the flow's count, 10,531 um2
     - 82,059 placed, 10,531.1 um2 (sign-off)

Not run on runs 1 to 5: the other sign-off checks (DRC, LVS, IR and the rest) and the own
checks; the release run takes them. The A1 top of run 5 was not checked apart.

The release run of 81564c6 (``make signoff SIGNOFF_RECORD=1`` on a clean checkout with an
empty build folder) rebuilt every level from the sources. Its top layout repeats run 5: the
same 34 overflowing tracks at the last global-route pass, 0 router violations after the hold
repair and fill, and the same slack. All six configurations came out SIGNOFF PASS in whole
runs, and flat timing passed in all four sessions for both steppings.
