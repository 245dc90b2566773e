B0 flow against sign-off on the input ports
===========================================

B0 closes behind setup margins on the routes (20 ps on the bank's detailed routes, 25 ps at
the top) because the flow read the input-port paths better than sign-off: on the release
1.2 layouts (d20477a) the bank's ``fill_data`` inputs by up to 14.7 ps. Both were read on
the same finished databases, the flow's way (the finish stage's session) and sign-off's
(its reports under ``timing/func/SS``). The study reran only the finish stage, on copies of
the release ``eco`` databases; no other stage was run.

Cause
-----

Two terms differ, and the clock source, CRPR, the input transition, the driving cell and the
corner do not. Both tools read the same ``BUFx2`` driver with a zero input transition, and
both count the input delay from a register's clock pin (``-reference_pin``).

The larger term is the parasitics. The ``fill_data`` input buffers stand 16 to 85 um (73 um
on the median) inside the west edge. The worst input, ``fill_data[139]``, meets its buffer
``input44`` 80 um in, by one straight M6 segment. The layout
tool's extraction splits that wire into some 23 resistors of about 45 ohm and spreads its
15.4 fF along them. OpenROAD's extractor, which sign-off runs, keeps the segment as one
951.5 ohm resistor and hangs 11.5 fF of its 16.7 fF on the far node, beside the buffer. Total
resistance is the same in both (1,053 and 1,056 ohm). With the flow's timer reading sign-off's
SPEF in place of its own, on the same database and the same reference register:

.. code-block:: text

   term (fill_data[139], SS)            own SPEF   sign-off SPEF
   port to input44/A, wire              7.5 ps     14.6 ps
   slew at input44/A                    128 ps     146 ps
   input44 A to Y                       74.7 ps    78.6 ps
   capture clock at fill_data_q/CLK     1182.9     1179.6
   launch reference (tag_q[15]/CLK)     319.6      318.6
   slack                                +16.7      +3.0

Of the 13.7 ps, the port net takes 10.4 ps and the clock nets 2.4 ps (the capture leaf
3.4 ps earlier, the reference 1.0 ps earlier), and the setup time and the hold cells 0.9 ps.
Sign-off read +1.9 ps.

The smaller term is the reference register. The port budgets count from the register
nearest the mean clock arrival, which the constraints pick as they are read. The finish
stage, the hold repair on the detailed routes and the path classes read the constraints
before any parasitics, when no net has a wire (the bank's mean latency then reads 171.3 ps
against 296.8 ps with wires), so the pick is made on arrivals that have little to do with the
routed tree. With sign-off's SPEF it cost about 1 ps at the bank and 2 ps on every L2 input
at the top, where the flow read those inputs 2.5 ps worse than sign-off with the early pick
and 0.4 ps worse with the pick made on the parasitics. At the top the routed registers spread over 58 ps, so such a pick can
land far from the mean. That fits the first B0 layout, where sign-off's reference arrived
16 ps later than the flow's, but that database is not kept.

On the release database the top's L2 inputs show no such gap: the flow read them between
7.8 ps worse and 3.1 ps better than sign-off, since their port nets are short.

Fix
---

A level whose settings set ``signoff_extraction`` (B0's bank and top) has its routed layout
extracted from the saved DEF by OpenROAD's extractor (``flow/extract_openroad.tcl``), with the
platform's via resistances, in the ``eco`` and the finish stage, and reads its constraints
once more after the SPEF. Without the setting every stage runs as before: the finish stage of
the bank with it switched off gave the release's ``timing.txt`` and SPEF unchanged.

Port endpoints at SS, flow less sign-off, on the release databases:

.. list-table::
   :header-rows: 1

   * - Level
     - Release flow
     - Finish stage with ``signoff_extraction``
   * - ``tex_bank`` (721 endpoints)
     - -6.5 to +17.4 ps, ``fill_data[139]`` +16.7 against +1.9
     - -1.1 to +0.3 ps, ``fill_data[139]`` +2.1
   * - ``tex_cache`` (879 endpoints)
     - -7.8 to +3.1 ps, ``l2_fill_data[57]`` +30.6 against +27.9
     - -0.5 to -0.3 ps, ``l2_fill_data[57]`` +27.5
   * - ``tex_bank`` worst setup / hold
     - +16.7 / +2.1 ps
     - +2.1 / +2.4 ps (sign-off +1.9 / +2.5)
   * - ``tex_cache`` worst setup / hold
     - +24.7 / +6.8 ps
     - +27.5 / +3.9 ps (sign-off +27.9 / +4.0)

The SPEF that the stage wrote equals sign-off's ``SS.spef`` line for line but for the date.
Over all endpoints, the share within 2 ps of sign-off rose from 37% to 95% at the bank and from
39% to 88% at the top. Most of the rest are output ports that the flow reads worse than
sign-off, before the change as after it (up to 31 ps on ``resp_valid`` and 78 ps on
``texel_valid`` after it), and the ring crossings under ``-ignore_clock_latency``. Neither was
looked into.

Follow-up
---------

The study itself reran only the finish stage. The B0 layouts of release 1.3 were then built
with the setting on at every routed stage of the bank and the top, and with the constraints
read again on the global routes as well, so the route stage's repair also counts from a
reference picked on parasitics. The margins stay at 20 ps (bank) and 25 ps (top). The tree
stage still picks the reference before its parasitics, which only its repair reads. The
output ports that the flow reads worse than sign-off, and the ring crossings under
``-ignore_clock_latency``, were not looked into.

Global route: route stage against path classes
----------------------------------------------

On the release clock-tree database of the B0 top, the route stage's steps up to its "global
route" report and ``flow/path_classes.tcl`` (``PATH_STAGE=global_route``) read the same,
-150.4 ps and -4,614.5 ps of TNS, the worst class being ``req_sector`` into ``u_coalescer``.
The two scripts load the same views, corners and constraints and route and estimate alike.
The earlier path-class figure of -122.6 ps and -1,741 ps came with a register spread of 643.5
to 719.0 ps, where this database gives 676.7 to 761.7 ps, so it was read on another clock-tree
database. No variant of the session reproduced it:

.. list-table::
   :header-rows: 1

   * - Session
     - Worst / TNS (ps)
     - Registers (ps)
   * - route stage, and path classes
     - -150.4 / -4,614.5
     - 676.7 to 761.7
   * - without the clock wire setting
     - -150.4 / -4,614.5
     - 676.7 to 761.7
   * - constraints read again after the global-route parasitics
     - -146.2 / -3,544.7
     - 676.7 to 761.7
   * - without layer adjustments
     - -129.7 / -5,505.4
     - 668.1 to 746.7
   * - placement parasitics
     - -195.5 / -367.5
     - 604.8 to 630.1
   * - without the partitions' views
     - -27.9 / -1,566.4
     - 671.9 to 738.1

These sessions ran on four threads, where the route stage of the release run had eight. The
route stage's figure came out the same.
