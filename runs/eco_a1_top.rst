A1 top with the changed partitions
==================================

Neither A1 change reaches the top. The bank's stall term lies inside the tag loop, and the
coalescer's sticky flag uses the ``status_replay_full`` and ``status_clear`` ports, the top
register and the STATUS bit that A0 already wires. The top's own layout therefore stays as
in A0, and its A1 set differs only in the partitions that it takes.

What was run
------------

``make a1-tex_cache`` copies the A0 top's final DEF, netlist and parasitics into
``build/tex_cache_a1/final/`` and builds the A1 top GDS the way the A0 top's is built
(``flow/gds.py``), from the A0 top DEF with the A1 partitions' abstracts and GDS. The A1
partition abstracts are the same as A0's, since both changes keep every pin and obstruction.
The four banks and the coalescer stand in the A1 GDS where they stand in A0's, ``u_bank0``
mirrored, at the same origins.

The XOR of every layer below M1 of the merged A1 GDS against the A0 top GDS, partitions
included, came out empty::

   same layer 7/0: 6155708 shapes
   same layer 18/0: 16705931 shapes
   xor of 19 layers below M1, build/tex_cache/final/tex_cache.gds against build/tex_cache_a1/final/tex_cache.gds: EMPTY

Sign-off
--------

``signoff/tex_cache_a1.toml`` includes the top's locked limits, reads the patched RTL of every
level and takes the partitions by their A1 views and GDS. A first run with a frozen table,
started from the A0 top DEF, stopped on that table::

   ERROR frozen       0 of 1 items passed, 12 s
           error run: frozen.start is the final layout itself

The top's A1 layout is the A0 one, so the configuration has no frozen table, and the XOR above
stands for the base layers. Equivalence and the RTL comparison pass, with the partitions
compared at their pins::

   PASS  equiv        6 of 6 items passed, 76 s
   PASS  rtl          6 of 6 items passed, 119 s

Release run
-----------

The release run of commit 81564c6 (``make signoff SIGNOFF_RECORD=1`` on a clean checkout)
made a whole sign-off run of the A1 top on the A1 partitions' views, after the A0 top's
closure (``runs/closure_top_reserve_hold.rst``)::

   SIGNOFF PASS tex_cache_a1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its setup slack is +28.4 ps at SS and its hold slack +9.2 ps at FF, as A0's; the levels check
passed on the A1 partitions' whole runs, and flat timing across the A1 hierarchy passed in all
four sessions (functional and shift mode, SS and FF), within 0.01 ps of A0. The own checks on
the A1 layouts pass but for the clock trees' skew targets, which A1 does not touch and which
stand open for A0 as well.

Not run
-------

- The A1 top has no frozen table, for the reason above; the XOR stands for it.
