Trial synthesis and the replay queue size
=========================================

Every level was synthesized at SS with the regular and low threshold
libraries (``make synth``), the bank and coalescer alone and the top with its
partitions as black boxes. Counts are of the synthesized netlists, before
scan, placement buffers, taps and spares.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Estimate in the requirements
     - Bound (1.5 times the planned size)
   * - tex_bank
     - 12,042
     - 4,162
     - 2,067.0
     - 18,000
     - 54,000
   * - tex_coalescer (8 entries)
     - 20,484
     - 3,457
     - 2,958.7
     - 21,000
     - 63,000
   * - tex_cache, own cells
     - 43,894
     - 8,240
     - 6,611.3
     - 16,000
     - 48,000

Replay queue size
-----------------

The coalescer was synthesized at five sizes of ``REPLAY_ENTRIES`` with
``-DTEX_REPLAY_ENTRIES=N``. Each entry costs about 890 cells, most of it the
16-way insertion multiplexer in front of the entry. Every size met the clock
at synthesis.

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells
     - Registers
     - Cell area (um2)
   * - 8
     - 20,484
     - 3,457
     - 2,958.7
   * - 12
     - 24,047
     - 3,743
     - 3,439.7
   * - 16
     - 27,701
     - 4,062
     - 3,953.7
   * - 20
     - 31,340
     - 4,384
     - 4,477.3
   * - 24
     - 34,621
     - 4,722
     - 4,978.2

Eight entries come nearest the estimate of 21,000 cells, so the default is 8.
The scheduler holds a quad that does not fit, so the peak rate of one quad per
cycle and freedom from deadlock hold at every size. The testbench runs at 8,
and a second build at the planned 16 repeats the conflict run.

What the sizes show
-------------------

The bank is a third under its estimate and the top nearly three times over.
The top's own logic is mostly the assembly window (8 groups of 16 slots of 32
bits, 4,096 flip-flops), a bank select in front of every window slot (4,096
four-way selects) and a word select for every bank and slot (2,048 eight-way
selects). The window and the selects are the function the plan describes, so
nothing was cut. The sum over the levels, 4 x 12,042 + 20,484 + 43,894 =
112,546 synthesized cells, lies near the requirements' total of about 109,000
placed cells, although placement adds buffers, taps and spares on top.

Not checked here: timing after placement (see the placement record), and the
top with its partitions' real views.
