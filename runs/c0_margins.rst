C0 repair margins against sign-off
==================================

B0 keeps 20 ps of setup margin on the bank's detailed routes and 25 ps on the top's global
and detailed routes, set before its flow extracted the routes as sign-off does. C0 extracts
its routed bank and top with the extractor that sign-off runs from its first layout, so its
margins were sized from its own difference to sign-off instead.

Each pair below was read on the same finished top: the flow's figure from the finish stage
(``final/timing.txt``), sign-off's from ``signoff run signoff/tex_cache_c0.toml --only
slack,electrical`` on that layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst setup, flow
     - Worst setup, sign-off
     - Worst hold, flow
     - Worst hold, sign-off
   * - first (10 ps margins, hold padding on)
     - -5.2 ps, ``l2_fill_data[146]``
     - -7.1 ps, the same path
     - +7.9 ps
     - +8.0 ps
   * - second (5 ps margins, hold padding off)
     - +20.6 ps
     - +22.0 ps
     - +6.4 ps
     - +7.2 ps
   * - third (relays of the issue buses moved)
     - +12.2 ps
     - +20.9 ps
     - +6.7 ps
     - +7.2 ps

The flow read the worst port path 1.9 ps better than sign-off on the first layout, and its
worst path 1.4 ps and 8.7 ps worse on the second and third, and hold within 0.8 ps. The margins on the top's global and detailed
routes are therefore 5 ps, and the bank's detailed routes take the same 5 ps.

The first layout also showed where its setup went. On the detailed routes it stood at
+14.3 ps with sign-off's extraction, and the hold repair of that stage, which also pads
endpoints whose hold is met but narrow, added 392 cells and routed 1,232 nets again, after
which the L2 fill input ``l2_fill_data[146]`` ended at -5.2 ps. Hold was +7.7 ps before that
repair, so C0's top repairs only real hold misses there (``eco_hold_margin`` just under 0),
and the second layout's repair added no cell.

Not measured: the bank and the coalescer were not run through sign-off's slack check
between layouts; their flow figures (bank +53.9 ps setup, +12.8 ps hold; coalescer
+12.9 ps, +9.9 ps) are far above these differences.
