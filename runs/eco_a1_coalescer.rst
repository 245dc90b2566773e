A1 coalescer change on the routed coalescer
===========================================

In A1, STATUS.REPLAY_FULL is sticky: it is set when the replay queue fills and cleared by a
write of 1, and a set wins over a clear in the same cycle (``eco/a1_coalescer.patch``). In
the coalescer this is ``replay_full_q <= replay_full | (replay_full_q & ~clear_q)`` with
``clear_q <= status_clear``, both cleared by ``rst_q``, and ``replay_full`` is a zero free
count of the replay queue (``u_replay.free_q == 0``). ``eco/a1_coalescer.tcl`` makes the change
in metal on the routed A0 coalescer, and ``make a1-tex_coalescer`` builds
``build/tex_coalescer_a1/`` and runs the proofs and the XOR. The start was the A0 final
database of commit e1ff20d.

The change
----------

A0 has the flag register ``replay_full_q``, placed and scanned with its D input tied low, and
the free count registers, but no ``clear_q``: synthesis removed it, since nothing read it,
and ``status_clear`` reaches no cell. The script finds the registers by their RTL names, the
port by name and the spares by name and free state. Every register is read by its
complement, because the kit's scan flop has only QN. The gates are:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Function
   * - ``spare_4_buf``
     - BUFx2
     - input buffer of ``status_clear``
   * - ``spare_4_inv0``
     - INVx1
     - ``~status_clear``
   * - ``spare_4_nor2``
     - NOR2x1
     - ``rst_q & status_clear`` from the two complements
   * - ``spare_3_buf``, ``spare_9_buf``
     - BUFx2
     - hold delay in front of ``clear_q``
   * - ``spare_4_flop``, renamed ``clear_q$_DFF_P_``
     - SDFHx1
     - ``clear_q``
   * - ``spare_8_nand2``, ``spare_13_nand2``
     - NAND2x1
     - free count bits 1:0 and 3:2 not zero
   * - ``spare_8_nor2``
     - NOR2x1
     - ``replay_full``
   * - ``spare_2_aoi22``
     - AOI22x1
     - ``~(replay_full | replay_full_q & ~clear_q)``
   * - ``spare_2_nor2``
     - NOR2x1
     - next ``replay_full_q``, with ``~rst_q``

Eleven gates of the 30 allowed were used, and 32 pins reconnected. ``replay_full_q``'s D input
left its tie cell for the new term. 25 nets changed pins and 14 of them had wires to tear up.
The router routed them with every other wire in place and no violation, and none of the
57,606 instances moved.

The first run took the port buffer alone in front of the spare flop, and missed hold there by
18.8 ps at FF. The data reached D at 164.4 ps (the port at the 150.9 ps mean clock arrival,
12.1 ps through the buffer), while the flop's clock arrived at 168.8 ps and needed the data
until 183.2 ps with its hold time and the 8 ps uncertainty.

The port's least input delay is 0 from the mean clock arrival, and this flop's leaf is 18 ps
later than the mean. A0 meets such hold with delay cells, which the spares lack, so the script
now strings spare buffers in front of the flop until the estimate before routing leaves 15 ps.
Two were needed, and the routed hold slack is 24.7 ps.

A second run left the proof undecided: no register of the netlist was found to pair with
``clear_q``, and the spare flop's D input loaded ``status_clear`` even in reset, where the RTL
loads 0. The NOR2 with ``~rst_q`` now clears it in reset, and the spare flop takes the name of
the RTL register in the form that synthesis gives the flag register. With both, the proof
passes. Only the DEF and the netlist carry the new name.

Slack
-----

Worst of SS and FF, with the extracted parasitics of each database.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Check
     - A0 (ps)
     - A1 (ps)
   * - ``replay_full_q`` D
     - setup
     - tied low
     - 685.1
   * - ``replay_full_q`` D
     - hold
     - tied low
     - 46.2
   * - ``clear_q`` D
     - setup
     - no register
     - 98.9
   * - ``clear_q`` D
     - hold
     - no register
     - 24.7
   * - whole level
     - setup at SS
     - 26.7
     - 26.7
   * - whole level
     - hold at FF
     - 10.2
     - 10.2

Equivalence and XOR
-------------------

The A1 netlist was proved equal to the patched RTL, with scan enable held at 0 and the scan
outputs left out. Against the frozen RTL it was found different, first at the output
``status_replay_full``, and the A0 netlist was proved equal to the frozen RTL. The XOR of the 17
layers below M1 against the A0 GDS came out empty::

   xor of 17 layers below M1, build/tex_coalescer/final/tex_coalescer.gds against build/tex_coalescer_a1/final/tex_coalescer.gds: EMPTY

Sign-off
--------

``signoff/tex_coalescer_a1.toml`` includes the coalescer's locked limits, reads the patched
RTL and compares the A1 layout with the A0 database. It lists the spare flops under the
frozen table's ``except``, with its reason, because the renamed flop counts as one cell
removed and one added. The base layers check shows it as the same cell in the same place.
The first run took equiv, rtl, frozen, placement and goals (``build/so_tex_coalescer_a1``).

::

   PASS  placement    4 of 4 items passed, 15 s
   PASS  frozen       5 of 5 items passed, 63 s
           note: placement: frozen.except allows 1 changes
   PASS  equiv        5 of 5 items passed, 63 s
   PASS  rtl          5 of 5 items passed, 69 s
   PASS  goals        6 of 6 items passed, 0 s

A second run took routing, slack and electrical (``build/so_tex_coalescer_a1_timing``)::

   PASS  routing      6 of 6 items passed, 148 s
   PASS  electrical   13 of 13 items passed, 235 s
   PASS  slack        30 of 30 items passed, 235 s

Sign-off's figures: setup +35.8 ps and hold +10.1 ps, as in A0, 1 cell added and 1 removed
(the rename), none resized or moved, 25 nets rerouted.

Release run
-----------

The release run of commit 81564c6 (``make signoff SIGNOFF_RECORD=1`` on a clean checkout,
then ``make handoff``) rebuilt the A0 coalescer, made this change on it and ran the whole
sign-off of ``tex_coalescer_a1``. It passed with setup +35.8 ps and hold +10.1 ps, as in A0::

   PASS  structure    6 of 6 items passed, 31 s
   PASS  crossings    2 of 2 items passed, 60 s
   PASS  frozen       5 of 5 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  bench        15 of 15 items passed, 181 s
   PASS  gatesim      24 of 24 items passed, 284 s
   PASS  drc          3 of 3 items passed, 311 s
   PASS  mutants      2 of 2 items passed, 313 s
   PASS  clocks       10 of 10 items passed, 388 s
   SIGNOFF PASS tex_coalescer_a1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

When the sign-off runs above were made, the testbench did not model the sticky flag. With
``+stepping=A1`` the bench check then passed 10 of its 16 items on the patched RTL
(``build/so_tex_cache_a1_bench``), and the six failed runs stopped only where STATUS read the
set flag. The testbench now models it. The coalescer's own bench
(``tb/partition/tex_coalescer_tb.sv``, commit 17cf40f) checks ``status_replay_full`` in every
cycle of its ``traffic`` test. The flag must rise in the cycle after the replay queue fills,
stay set after the queue drains, and stay set through a clear while the queue is still full.
The top-level bench (commit 4693075) tracks from the traffic it has sent whether
STATUS.REPLAY_FULL must read 0, must read 1 or may read either. Its ``registers`` test fills
the queue with a quad of 16 sectors in one bank, reads STATUS beside it, and then checks that
the flag stays set after the queue drains and clears on a write of 1.

In the release run the twelve top-level runs passed with ``+stepping=A1`` on the patched RTL
(bench, 15 items with the checks of the instance, clock and reset) and on the synthesized and
final A1 netlists (gatesim). The coalescer bench's two ``traffic`` runs passed as the extra
bench of coverage and mutants (lines 98.4%, branches 98.6%, mutants 93.3% of all and 95.0% of
control). The A0 RTL must fail these checks when run with ``+stepping=A1``. It did in CI at
commit 535d655, whose RTL, testbench and flow are those of 81564c6, for example with
``status_replay_full not set in the cycle after the replay queue filled`` in the coalescer
bench and ``STATUS reads 00000000 from a packet taken 3.9 ns after the replay queue filled``
in the ``registers`` test.

Release 1.1 laid the coalescer out again with its new spare groups. In the release run of
da48e4c the change took 11 spare gates and the spare flop for the clear register, rerouted 24
nets, and ``tex_coalescer_a1`` passed its whole sign-off (SIGNOFF PASS, setup +39.4 ps, hold
+7.1 ps), with the spares left unused at 3.49% of the cell area.

Not run
-------

- Antenna was not checked, because the kit has no antenna rules.
- DRC ran on 36 of the die's 95 windows, and its 15,204 markers in 11 rules that stock blocks
  break too were not judged. LVS traced the GDS's metal and vias to the cells' pins and
  extracted no device, since asap7 has no LVS deck.
- The proofs held scan enable at 0 and left the scan outputs out, and the crossing check did
  not search the shift mode.
- The ``except`` pattern matches every spare flop. The base layers check and the change
  script's own comparison of every cell's master, place and orientation still hold them all.
