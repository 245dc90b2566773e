Trial A1 bank change on the placed bank
=======================================

The A1 stepping changes the stall term of the bank's tag loop from
``stall_fill_full = fill_table_full`` to
``stall_fill_full = fill_table_full & ~(tag_hit & sector_valid)``. The patch is
``eco/a1_bank.patch``. This trial made the change from spare cells on the
placed bank, before any routing, to measure what it costs the paths from
``tag_hit`` and ``sector_valid`` through the pop. The specification asks A0 to
keep 120 ps of setup slack on those paths and a spare group within 10 um of
the pop logic.

What was run
------------

The placed database of the bank flow (``build/tex_bank/place/tex_bank.odb``,
SHA-256 ``6c291c4f...``, placed under the bank constraints that hold the hit
and sector-valid nets to 880 ps) was copied to ``build/eco_trial/start/`` and
changed there by ``eco/a1_bank_trial.tcl``. The commands were::

   make -f tools/eco.mk eco-trial-tex_bank
   make -f tools/eco.mk eco-trial-equivalence-tex_bank
   make -f scripts/checks.mk check-spares-tex_bank
   make -f scripts/checks.mk check-spares-bad

Timing is setup at SS (0.63 V, 100 C) with the functional constraints, ideal
clocks and wire parasitics estimated from the placement. The constraints hold
every path through ``u_tag_loop.tag_hit`` and ``u_tag_loop.sector_valid`` to
880 ps, which is the reserve itself. The script takes that exception back
before it times anything, so every figure below is slack against the 1.0 GHz
clock, before and after the change.

The change
----------

Synthesis keeps the three nets by name, but in this netlist the pop does not
read ``stall_fill_full``. The kept net is driven by an inverter (``_16957_``)
from ``_09178_``, the complement of the full flag, and only the fill table's
entry load reads the kept net. The pop cell ``_16965_`` (OA211x2) reads
``_09178_`` directly. The first run therefore stopped with::

   a1 eco: no load of u_tag_loop.stall_fill_full reaches the pop

The script now follows the buffer and inverter chain above the kept net with
its polarity, and sorts every load on it by the registers in its fanout. A load
that reaches the request queue, the data FIFO or the lookup event registers
moves to the A1 term of its polarity. Loads that reach only the fill table
stay on the A0 flag, because the table reads its own full flag to load a free
entry and its send order, and must go on doing so. A logic cell that feeds both
would stop the script. The second run sorted the loads as follows::

   a1 eco: full flag on u_tag_loop.stall_fill_full
   a1 eco: full flag inverted on _09178_
   a1 eco: _17127_/A stays, no pop register behind it
   a1 eco: _17299_/C stays, no pop register behind it
   a1 eco: _16958_/A stays, no pop register behind it
   a1 eco: _16965_/B moves, 53 pop registers behind it

The term is built from two spares of one group. The AOI22 takes ``tag_hit``
and ``sector_valid`` on A1 and A2 and the complement of the full flag on both B
inputs, so the late signals pass one stage, and the inverter behind it drives
the pop cell, which reads the stall inverted. Eight pins were reconnected, and
the script confirmed that none of the 16,410 instances was moved, added or
removed.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Distance from the pop cell ``_16965_`` (um)
   * - ``spare_38_aoi22``
     - AOI22x1
     - 39.31, 58.99
     - 3.73
   * - ``spare_38_inv0``
     - INVx1
     - 39.45, 59.27
     - 3.86

Distances are Manhattan, between cell centres.

Slack
-----

Worst setup slack in ps from each source to each group of the pop's sinks.
The request queue group holds the head and next entry registers, their clock
gates and the store pointers. "No path" means that A0 has no timed path from
that source to the group, since A0 pops without looking at ``sector_valid``.
The fill table's state registers stand for the early full flag.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Source
     - A0
     - A1
     - Change
   * - request queue
     - ``tag_hit``
     - 271.6
     - 248.9
     - -22.7
   * - request queue
     - ``sector_valid``
     - no path
     - 236.2
     -
   * - request queue
     - fill table state
     - 377.8
     - 332.3
     - -45.5
   * - credit return (``credit_q``)
     - ``tag_hit``
     - 321.3
     - 298.5
     - -22.8
   * - credit return (``credit_q``)
     - ``sector_valid``
     - no path
     - 293.4
     -
   * - credit return (``credit_q``)
     - fill table state
     - 439.2
     - 393.7
     - -45.5
   * - data FIFO write
     - ``tag_hit``
     - 265.2
     - 242.4
     - -22.8
   * - data FIFO write
     - ``sector_valid``
     - no path
     - 226.4
     -
   * - data FIFO write
     - fill table state
     - 368.0
     - 322.5
     - -45.5
   * - lookup events
     - ``tag_hit``
     - 302.3
     - 279.5
     - -22.8
   * - lookup events
     - ``sector_valid``
     - 359.5
     - 265.6
     - -93.9
   * - lookup events
     - fill table state
     - 407.2
     - 361.6
     - -45.6

The worst path from the two nets to the pop's sinks had 265.2 ps in A0 and has
226.4 ps in A1, so the change costs 38.8 ps of the 120 ps kept, and the
reserve held. The worst A1 path runs from ``u_request_queue.head_q[30]``
through the tag compare to ``sector_valid`` (``_17072_``, at 450.8 ps), then
through the two spares (42.7 ps together) into the pop cell and on to
``u_data_fifo.store_valid_q[8]``, arriving at 710.8 ps against 937.2 ps
required. The worst slack of the whole bank stayed at 121.6 ps, on a path that
the change does not touch.

An earlier trial, on a placement of an older bank netlist that was made in
``build/eco_trial/dev/`` with the same flow scripts before the constraints held
the two nets to 880 ps, found the stall on the kept net itself. There the
change took an AOI22 and an inverter on the full flag (``spare_39``, 8.7 um
from the pop cell), and the worst slack from the two nets to the pop's sinks
fell from 193.1 to 136.1 ps, a cost of 57.0 ps. The cost depends on the
netlist, and is best measured again on each new placement.

Equivalence
-----------

The netlist written after the change was proved equal to the patched RTL,
with scan enable held at 0 and the scan outputs left out, and with the inner
stages of a synthesis of the patched RTL as guidance. Two further runs guard
the method. The A0 netlist, written by the same script before any edit, was
proved equal to the committed RTL, and the A1 netlist against the committed
RTL was found different, first at ``hit_event`` in frame 231. The target fails
unless all three come out this way.

Spare cells
-----------

``scripts/check_spares.py`` passed on the placed bank: 90 complete groups of
109.0 um2, 4.16 % of the 2,616.6 um2 of standard cells; every one of the 4,162
flip-flops within 12.6 um of a group; group 38 at 3.5 um from the pop logic;
all 90 spare flip-flops clocked from ``core_clk`` without a clock gate and on
the four stitched chains (4,252 flops). Distances are Manhattan, from a flop's
centre to a group's centroid. The bad case in ``tests/cases/spares_bad/``
fails on every rule, and the case in ``tests/cases/spares_unstitched/`` fails
only on the chain rule, with the reason that the chains are not stitched yet.

Not checked
-----------

- The change was made on the placement, not on the routed A0 database. Wires,
  extracted parasitics, the clock tree and the router's own repair will move
  the figures, and the metal-only script still has to be run on the routed
  database.
- Hold was not timed, and nothing was timed at the fast corner or in the shift
  mode.
- No GDS exists yet, so the XOR of the layers below M1 against A0 was not
  run. The script only compared the instances, masters, places, orientations
  and placement status of every cell.
- The sign-off comparison of the frozen start against the changed layout was
  not run.
- The A1 sign-off constraints must drop the 880 ps exception on the two nets,
  because A1 spends that reserve.

Repeat on the committed placement
---------------------------------

``make eco-trial-tex_bank`` was run again on the placement that ``make place``
gives at commit c04b943 (75 spare groups, 3.50% of the bank's cell area). The
term was built from ``spare_27_aoi22`` and ``spare_27_inv0``, 10.0 and 9.8 um
from the pop's loads. Eight pins were reconnected and none of the 16,370 cells
moved.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Source
     - A0 (ps)
     - A1 (ps)
   * - request queue
     - ``tag_hit``
     - 280.9
     - 238.9
   * - request queue
     - ``sector_valid``
     - no path
     - 235.4
   * - credit return
     - ``tag_hit``
     - 340.8
     - 298.8
   * - data FIFO write
     - ``tag_hit``
     - 293.1
     - 251.1
   * - data FIFO write
     - ``sector_valid``
     - no path
     - 247.6
   * - lookup events
     - ``sector_valid``
     - 370.8
     - 277.2

The worst path from ``tag_hit`` and ``sector_valid`` to the pop's sinks went
from 280.9 ps to 235.4 ps of slack, a cost of 45.5 ps, and the reserve held.
The spare group used lies at the 10 um limit of the plan, so the spare grid
near the pop logic is worth tightening before the layout is frozen.
