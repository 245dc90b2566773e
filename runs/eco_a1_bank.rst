A1 bank change on the routed bank
=================================

The A1 stepping lets a head request that hits a valid sector pass a full fill table. The
stall term of the tag loop becomes
``stall_fill_full = fill_table_full & ~(tag_hit & sector_valid)`` (``eco/a1_bank.patch``).
``eco/a1_bank.tcl`` makes the change in metal on the routed A0 bank, from its spare cells,
and ``make a1-tex_bank`` builds the A1 database, netlist, parasitics, GDS and timing views
in ``build/tex_bank_a1/`` and runs the proofs and the XOR below. The start was the A0 final
database of commit e1ff20d (``build/tex_bank/final/tex_bank.odb``, SHA-256 ``7a4ecd49...``)
with its extracted parasitics.

The change
----------

The script finds the nets by name and the spares by name and free state, as the trial on the
placement did (see ``runs/a1_trial_eco.rst``). The kept net ``u_tag_loop.stall_fill_full`` is
again an inverter of ``_09178_``, and only the pop cell reads the complement::

   a1 eco: full flag on u_tag_loop.stall_fill_full
   a1 eco: full flag inverted on _09178_
   a1 eco: _16965_/B moves, 53 pop registers behind it
   a1 eco: 4 wires torn up of 6 changed nets

An AOI22 takes ``tag_hit`` and ``sector_valid`` on A1 and A2 and the inverted full flag on
both B inputs, and an inverter behind it drives the pop cell's B input. Eight pins were
reconnected. Six nets changed pins: the two compare nets, ``_09178_``, the spare group's tie
net and the two new nets of the term. Only their wires were torn up, and the router routed
them again with every other wire in place and no violation. None of the 54,561 instances,
fill and taps included, moved.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Distance from the pop cell (um)
   * - ``spare_26_aoi22``
     - AOI22x1
     - 31.48, 53.33
     - 7.78
   * - ``spare_26_inv1``
     - INVx1
     - 31.13, 53.33
     - 8.13

Two gates of the 30 allowed were used. Distances are Manhattan, between cell centres.

Slack
-----

Setup at SS with the extracted parasitics of each database, against the 1.0 GHz clock
alone. The A1 constraints (``constraints/tex_bank_a1.sdc``) drop the A0 limit of 880 ps on
paths through the two compare nets, because A1 spends that reserve. "No path" means that A0
does not time that source to that group, since A0 pops without reading ``sector_valid``.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Source
     - A0 (ps)
     - A1 (ps)
     - Change
   * - request queue
     - ``tag_hit``
     - 249.6
     - 202.7
     - -46.9
   * - request queue
     - ``sector_valid``
     - no path
     - 194.1
     -
   * - credit return
     - ``tag_hit``
     - 349.3
     - 302.5
     - -46.8
   * - credit return
     - ``sector_valid``
     - no path
     - 293.8
     -
   * - data FIFO write
     - ``tag_hit``
     - 270.7
     - 223.8
     - -46.9
   * - data FIFO write
     - ``sector_valid``
     - no path
     - 215.2
     -
   * - lookup events
     - ``tag_hit``
     - 325.1
     - 278.2
     - -46.9
   * - lookup events
     - ``sector_valid``
     - 358.8
     - 269.5
     - -89.3

The worst path from the two nets to the pop's sinks went from 249.6 to 194.1 ps, a cost
of 55.5 ps of the 120 ps reserve. It runs from ``u_request_queue.head_q[29]`` through the
tag compare to ``sector_valid`` (``_17072_``, 736.9 ps), through the two spares (55.4 ps
together) and the pop cell to ``u_request_queue.head_valid_q``. The bank's worst setup
stayed at 65.4 ps (65.5 ps in A0) and its worst hold at FF at 15.6 ps, on paths that the
change does not touch.

Equivalence and XOR
-------------------

The A1 netlist was proved equal to the patched RTL, with scan enable held at 0 and the scan
outputs left out. Against the frozen RTL it was found different, first at the output
``hit_event``, so the proof sees the change. The A0 netlist was proved equal to the frozen
RTL under the same settings. The XOR of the 17 layers below M1 of the A1 GDS against the A0
GDS (``eco/xor_base_layers.py``) came out empty::

   same layer 7/0: 627477 shapes
   same layer 18/0: 1714903 shapes
   xor of 17 layers below M1, build/tex_bank/final/tex_bank.gds against build/tex_bank_a1/final/tex_bank.gds: EMPTY

``make check-xor-bad`` shows that the XOR fails on a bad input: on a few kit cells laid out
by ``eco/xor_case.py`` it passes a copy with added M1, V1 and M2 shapes and rejects a copy
with one cell moved by one site, on 12 layers.

Sign-off
--------

``signoff/tex_bank_a1.toml`` includes the bank's locked limits, reads the patched RTL and
compares the A1 layout with the A0 database (``[frozen]``: placement, base layers, pins,
outline). These groups were run, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Groups
     - Result
   * - equiv, rtl, frozen, placement, goals
     - PASS, 5 of 5 (``build/so_tex_bank_a1``)
   * - routing, slack, electrical
     - PASS, routing 6 of 6, slack 36 of 36, electrical 13 of 13 (``build/so_tex_bank_a1_timing``)

::

   PASS  frozen       4 of 4 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 40 s
   PASS  rtl          6 of 6 items passed, 44 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  slack        36 of 36 items passed, 106 s

Sign-off's figures were setup +65.3 ps and hold +13.9 ps, 7 nets rerouted, and no cell
added, removed, resized or moved.

Release runs
------------

The release run of 81564c6 made this change on its A0 bank and signed ``tex_bank_a1`` off
in a whole run (SIGNOFF PASS, setup +65.3 ps, hold +13.9 ps). Release 1.1 laid the bank out
again. There repair had rebuilt the inverter pair that drives ``u_tag_loop.stall_fill_full``
and left the name on the complement of the full flag, so the script built the term on the
wrong polarity, and the A1 netlist failed equivalence at ``hit_event``. The three nets of the
change are now kept as synthesis wrote them. In the release run of da48e4c the change took
one spare AOI22 beside the pop logic and rerouted 6 nets, the pop paths kept 153.8 ps of the
A0 bank's 223.4 ps, and ``tex_bank_a1`` passed its whole sign-off (SIGNOFF PASS, setup
+61.2 ps, hold +13.7 ps).

Not run
-------

- The synthesis of the patched RTL, which is the sign-off's reference for equiv and guides
  the proofs, reads the A0 constraints with their 880 ps limit, so it is a little stricter
  than A1 needs.
- Antenna rules were not checked, since the kit has none, and the proofs held scan enable
  at 0.
