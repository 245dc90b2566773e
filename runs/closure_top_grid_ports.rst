Top closure: supply grid, port cells and the shift mode
=======================================================

Three runs of the top from the floorplan to GDS (``make layout``), on the partitions of
commit c5438de, which were rebuilt unchanged. The figures of the last run come from
``signoff run signoff/tex_cache.toml --only grid,power,ir,slack,electrical,clocks`` on the
layout of commit 8773abe.

Supply grid
-----------

The whole sign-off run of the first full pass found VDD in two pieces and VSS at 2.88%::

   tex_cache:grid   VDD is cut off at 216 pins of the south leg's top row (row 490, y 132.3 um)
   drop/VSS         2.8821 % (at most 1.5), 20.2 mV at clkbuf_7_6_0_core_clk (289.98, 117.18)

Both came from rails that met no stripe. The south leg's top row ends 0.03 um below the
notch edge. The grid's stripes keep their spacing from the notch's obstruction, so they ended
at 132.05 um and the row's VDD rail at 132.57 um got no via east of the notch corner (the
floorplan log gave PDN-0242 for it). The rail at 117.18 um, on the halo edge of the first row
above ``u_bank3``, had its via stacks only in the junction and the ring region, because the
grid's halo around the partitions equalled the rows' cut, and the M5 stripes began at the
next rail up. Its current ran up to 75 um along the 18 nm rails.

The floorplan script now removes the row piece under the notch edge and gives the grid a
halo of 0.54 um, half the rows' cut. The rail at 117.18 um has 40 via stacks over the bank's
width, where it had none, and the grid check passes.

Port cells and the scan enable
------------------------------

The electrical check found 609 request ports that meet ``u_coalescer``'s pins with no cell
between, and 291 scan-enable pins over the slew limit, because the flow held ``scan_en`` at
0 by case analysis and repair left the constant net alone. Every port of the top now gets a
buffer or delay cell at the edge. The request ports' cells stand in a strip of rows west of
the coalescer (1.9 um wide, 682 rows), which the floorplan script makes with a tap at each
end, because the tap cutter drops row pieces under 14 um. The first run left the strip open,
and the placer put 535 logic cells in it. Their wires had to pass the coalescer, and global
routing left 4,193 tracks over capacity, 260% at the strip. The strip is now a fenced region
that only the port cells join. The flow's own constraints leave ``scan_en`` free, so design
repair builds the enable's buffer tree and the shift paths get hold repair.

In the second run the pin placer moved ``l2_req_valid`` 160 um east on the north edge.
That port is ``core_rst_n``'s gate with 450 ps for the die's height, and it missed by 97 ps.
Both pins are now held in the west column's span.

Shift mode
----------

``scan_in[20]`` missed hold by 73.4 ps and ``ring_rst_n`` missed removal by 64.6 ps at SS,
both in the shift mode alone, where the flow's constraints cut them. Each of ``scan_in[20]``
to ``scan_in[22]`` and ``ring_rst_n`` gets a delay cell at its port.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass (c5438de)
     - This run (8773abe)
   * - grid
     - VDD in two pieces
     - pass
   * - IR drop VDD / VSS
     - not judged / 2.88%
     - 1.39% / 1.37%
   * - ports without a cell
     - 609
     - 0
   * - scan-enable slew at SS
     - 0.417 ns on 291 pins
     - within 0.32 ns
   * - setup at SS (func)
     - -99.0 ps
     - -43.2 ps, ``u_bank3_fill_relay``
   * - hold at FF (func, shift)
     - +3.7 ps, -73.4 ps at SS in shift
     - -3.9 ps, one scan path in ``u_assembly``
   * - global route
     - 1 track over
     - 8 tracks over, 0 router violations
   * - cells, cell area
     - 84,133, 10,620 um2
     - 82,708, 10,591 um2

The remaining setup miss and most of the hold miss follow the routed clock skew (132 ps at
SS in this run against 18 ps after the tree), which the clock tree work takes on. LVS, DRC
and the checks not listed above were not run on this layout.

Relays at their places
----------------------

The placer had put the ``u_bank3`` request, L2 and credit relays beside the coalescer at
about (65, 270) um, and the L2 arbiter in the west region, so the request bus into
``u_bank3`` crossed the die after its relay (743 ps of the top's side in flat timing). The
specification places these relays in the junction. They are now spread over the junction
before global placement and held there through it, the response relay in its southern half
beside the bank's response pins. The fill relay is held at the west end of the south strip,
about halfway between the arbiter and the bank, which splits the fill bus into two hops of
some 300 um. A region was not used, because repair buffers join their cell's region, which
had pinned long buses to one end in an earlier floorplan.

The other empty areas serve no failing path. The band above ``u_bank3`` and the ring region
hold only what reaches the ring pins, the L2 region holds the cells at the L2 pins, and the
scan-enable tree's buffers and the port cells stand where their sinks and pins are.

.. list-table::
   :header-rows: 1

   * - Figure, the flow's own timing
     - Relays free (8773abe)
     - Relays held (868df0a)
   * - detailed placement, setup at SS
     - -33.1 ps
     - -197.1 ps, from the ``u_bank3`` L2 relay to the arbiter (+52.0 ps once repaired before the tree)
   * - routed, setup at SS
     - -42.4 ps, ``u_bank3_fill_relay``
     - +0.3 ps
   * - routed, hold at FF
     - -6.5 ps
     - +5.6 ps
   * - routed register skew at SS
     - 132.4 ps
     - 76.7 ps
   * - router violations
     - 0
     - 0
