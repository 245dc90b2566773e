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

Not run
-------

- No whole sign-off run of the A1 top was made. It would carry the A0 top's open items
  (supply of one row under the notch, setup on the fill bus to ``u_bank3``, IR drop, slew
  and clock skew), none of which A1 touches, and the pending list has no rows for the A1
  configuration yet.
- Timing of the top against the A1 views, and flat timing across the A1 hierarchy, were not
  run. The A1 partitions' own setup and hold figures at sign-off equal A0's within 0.3 ps.
- The levels check, which needs a whole passing run of each A1 partition, was not run.
