Seine-TEX protocol models
=========================

Two Murphi models check the block's protocols at the smallest sizes at which requests
collide. ``model/murphi/l2_messages.m`` holds the L2 request, credit and fill messages of
two banks, and ``model/murphi/bank_pipeline.m`` holds one bank, cycle by cycle, with all of
its tables. ``make model`` builds each run with rumur (Debian package ``rumur``), compiles
the generated verifier with ``cc -O2 -mcx16`` and runs it with four threads. It writes its
output to ``build/model/`` and fails when a run finds an error, hits a deadlock, leaves a
cover unhit, runs longer than five minutes, or when a variant that must fail does not fail
with its own error. The trace of each variant that must fail is kept in
``build/model/<run>.log``, and the output of a run that failed unexpectedly in
``build/model/<run>.out``. The models run outside CI.

Message model
-------------

The message model holds the scheduler's request credits for each bank, the bank's request
queue and fill table, the bank's credits for its L2 buffer in the top, that buffer, the
top's round-robin arbiter and L2 credit counter, and the L2 side. Each message between
these units is a rule that moves it from its sender to a channel and a second rule that
delivers it. A delivery that the receiver does not expect stops the run with an error: a
request to a full queue, a credit beyond its bound, a fill for an entry that is not sent or
whose request was made before a reset, a second request for an id whose fill is still due,
and any message to a partition in reset.

A lookup takes the head of the request queue and either hits or misses, chosen freely. A
miss takes any free fill entry, and a full fill table stops the lookups of that bank as in
A0. The L2 side takes a request only into a free slot of its input buffer, frees slots and
returns fills in any order, and grants its buffer depth in credits after each reset.

A core reset runs through the phases that the block's reset distribution gives it. The
reset pin falls and resets the L2 side at once, while the top and the partitions still run
and ``l2_req_valid`` is held at 0. The top then enters reset and drops what the partitions
send it. The partitions enter reset, the pin rises, the top leaves reset first and the
partitions follow. The L2 side grants its credits only once the top runs. One reset is
allowed per run, which also returns the model to its start, so the whole state space is
explored again after a reset.

Pipeline model
--------------

The pipeline model is one bank with one set. Each rule firing is one clock edge, and each
register is computed from the state before the edge. The model holds the request queue, the
tags with their valid and pending bits and pin counts, the fill table, the fill register at
the bank input, the data FIFO, the SRAM contents, the read stage that feeds the response
register, and the window head. Only the stalls of the specification are modelled (full fill
table, full data FIFO, no eligible way for a new line), together with the fill's priority
over a read of its way. The only bypass is the one the specification gives, a FIFO entry
that can be read in the cycle after its lookup.

The environment issues requests in quad order to the newest quad or to a new one, opens
quads that have no request in this bank, returns the fill of any sent entry after any delay,
and advances the window head once no request of the head quad is outstanding in the bank.
It may clear the valid bits while the bank is idle, as an invalidation does. Each quad tag
is stored relative to the window head, so the absolute tag adds no states.

A tag miss may replace any way that the rules allow (a way holding nothing first, then any
way that is neither pinned nor pending), so the model covers any replacement order and the
round-robin pointer in particular. SRAM words of invalid sectors and the tags of empty ways
are undefined, so states that differ only in stale contents count once.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Design
     - Message model
     - Pipeline model
   * - banks
     - 4
     - 2
     - 1
   * - sets, ways, sectors per line
     - 16, 4, 4
     - none
     - 1, 2, 2
   * - distinct tags
     - 2\ :sup:`27`
     - none
     - 3
   * - request queue (scheduler credits)
     - 8
     - 2
     - 3
   * - fill table
     - 8
     - 2
     - 1, and 2 in ``bank_pipeline_two_fills``
   * - data FIFO
     - 16
     - none
     - 2
   * - L2 buffer per bank in the top
     - 2
     - 1
     - none
   * - L2 credits
     - L2 depth
     - 2, and 1 in ``l2_messages_one_credit``
     - none
   * - assembly window, quads in flight
     - 8, 16
     - none
     - 2, 3

Two fill entries with a FIFO of 2 is the equal-depth case, run to show that A1 then has no
effect. The next sizes ran past five minutes. With two fill entries and a FIFO of 3 the
pipeline model explored 7.7 million states in 291 seconds and had not finished its liveness
proof at five minutes, and with an L2 buffer of 2 in the top the message model explored 10.3
million states in 137 seconds and had not finished either.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Property
     - Checked as
   * - credits
     - In the message model, the scheduler's queue credits, the banks' buffer credits and
       the L2 credits are each conserved while the block runs (counter, messages on the way
       and occupied slots add up to the bound), and no credit arrives at a full counter.
   * - fills
     - A sent entry has one request or fill on the way and no more, a fill arrives only
       for a sent entry of the current reset, and in the pipeline a pending sector has one
       fill entry and no more.
   * - ownership
     - A looked-up request keeps its line (its way's tag is the tag it looked up), the pin
       count equals the FIFO entries on the line, an outstanding fill keeps its line and
       sector pending, the ways of a set hold different tags, and a victim is always
       eligible.
   * - data
     - A valid sector holds the data of its line's tag, and each response carries the data
       of its own request's tag and sector.
   * - order
     - Each response belongs to the oldest unanswered request and lies inside the window.
   * - deadlock
     - Rumur's stuttering deadlock check, and a liveness property that from each state
       the banks can drain (message model) or the next response or fill can be reached
       (pipeline). Responses leave in request order, and without responses the FIFO stops
       taking lookups, so the second form answers every request.
   * - reset
     - No fill from before a reset is delivered after it, no message reaches a partition in
       reset, and the credits are conserved again once the block runs.
   * - A0 stall
     - In A0 nothing is looked up while the fill table is full.

Covers must be hit in each run that passes: a miss waiting on a full fill table with hits
to every way queued behind it, a head hit on a valid sector meeting a full fill table, a
fill write holding back a read of its way, the window holding back a valid read, both banks
waiting on the L2 with its credits used up, a fill overtaking another request of its bank,
and a reset falling with a fill on the way.

Runs
----

Figures are from one ``make model`` run with four verifier threads, which took 5 minutes
7 seconds in all with the compiles. A run that must fail stops at its first error, and its state count depends on thread
timing.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 14 18

   * - Run
     - Constants
     - Result
     - States
     - Time (s)
   * - ``l2_messages``
     - none
     - passed
     - 3,361,582
     - 90
   * - ``l2_messages_one_credit``
     - ``L2_CREDITS`` = 1
     - passed
     - 1,223,959
     - 28
   * - ``l2_messages_early_credit``
     - ``EARLY_CREDIT`` true
     - fails as it must
     - 3,668
     - 0
   * - ``l2_messages_l2_kept``
     - ``L2_RESET_WITH_CORE`` false
     - fails as it must
     - 1,593
     - 0
   * - ``bank_pipeline``
     - none (A0)
     - passed
     - 223,567
     - 12
   * - ``bank_pipeline_a1``
     - ``STEPPING`` = 1
     - passed
     - 476,794
     - 22
   * - ``bank_pipeline_two_fills``
     - ``FILL_ENTRIES`` = 2
     - passed
     - 1,866,744
     - 110
   * - ``bank_pipeline_queue_pins``
     - ``PIN_BY_QUEUE`` true
     - fails as it must
     - 116,700
     - 3

What the models leave out
-------------------------

The message model has no data, no tag state and no data FIFO, and its lookups hit or miss
freely. Its top buffer holds one request where the design holds two. Each channel is a
count or a short queue with no cycle timing, and each reset phase may last any number of
steps. It does not model A1 (which changes only when a hit leaves the queue), the register
ring, invalidation, or the credit overflow at 31, which an L2 depth within the counter's
range cannot reach.

The pipeline model has one set, so fill entries and FIFO slots held by other sets appear
only as smaller tables. It leaves out the slot mask, the set field, data widths (a sector's
data is the identity of its tag) and the replacement pointer (any eligible way is taken). It
sends each fill entry to the L2 when it is allocated, and L2 credits and the to-send state
are covered by the fill's free delay and by the message model. The response register and the
top's relay registers are one stage, and the bank sees the window head without delay, which
the environment's free delay covers. Scheduler credits return one cycle after the pop at the
earliest. Requests of one quad may repeat a sector, which the coalescer never sends, so the
model checks more than the design needs. Resets are left to the message model.

Findings
--------

Each finding below gives the run, the rule it bears on and the directed test that the
testbench needs. No run found a deadlock or a data error under the rules of the
specification.

**L2 id used again before its credit.** The first version of the message model kept each
L2 slot by the request's id and failed with a second request for one id after 166,450
states. The L2 took a request of bank 1, entry 0, returned its fill at once and still held
that request's slot. The bank freed entry 0 at the fill, the next miss took entry 0 again,
and its request reached the L2 with the same ``l2_req_id`` while the first slot was held.
The block is right to do this, because the id is free once its fill has arrived. The L2
side must count credits by slots and accept an id again as soon as it has sent that id's
fill, and *Seine-TEX interface*, L2 request port, should state this. The model now keeps
slots apart from ids. Directed test:

1. With an L2 depth of at least 2, send seven misses to bank 1, each to a new sector. The
   L2 model takes their requests, returns their credits and holds their fills.
2. Send a miss to sector X in bank 1. It takes the last free entry. The L2 model returns X's
   fill in the first cycle allowed and holds back X's credit.
3. After X's fill has been written, send a miss to sector Y in bank 1. It must leave with
   X's ``l2_req_id`` while X's credit is still held.
4. Return Y's fill, then X's credit, then the seven held fills in any order.

Each request must be answered with its sector's data, the repeated id must be seen
twice at the L2 port, MISSES must rise by 9 and STATUS.FILL_UNEXPECTED must stay 0.

**A1 needs a data FIFO deeper than the fill table.** An outstanding fill has its
allocating request waiting in the data FIFO until the fill is written, which the invariant
"an outstanding fill has its request waiting in the data fifo" checks in all runs. A full
fill table therefore comes with at least as many FIFO entries, and when the depths are
equal the FIFO is full and the head stalls on it whatever the stepping. With two fill
entries and a FIFO of 2, A0 and A1 both reached 1,866,744 states and fired
9,135,397 rules. With one entry and a FIFO of 2, A1 reached 476,794 states against A0's
223,567, and a copy of the A1 run that also asserted the A0 stall rule failed after 4,079
states, so A1 does look requests up past a full fill table there. This supports the
specification's data FIFO of 16 entries for a fill table of 8 (*Seine-TEX specification*,
Bank). The FIFO must stay deeper than the fill table. Directed test:

1. Make a few sectors of bank 0 valid by misses whose fills are returned.
2. Send eight misses to other sectors of bank 0 and hold their fills, so its fill table is
   full.
3. Send hits to the valid sectors.

In A1, HITS must rise while the fills are held and the hits' responses must leave in order
after the misses'. In A0, HITS must not rise until a fill arrives.

**The pin rule is idle under a least-recently-used victim.** The first pipeline model chose
the victim by least recent use. With the pin test taken out of the victim choice it still
passed with the same 223,611 states, because at two ways and a FIFO of 2 that order never
names a pinned way. The model now takes any eligible way, and with the pin test taken out it
fails "a looked-up request keeps its line" (after 56,559 states in one run). The round-robin
pointer of the specification can name a pinned way, so the bank's test must make it do so.
Directed test:

1. Fill set 5 of bank 0 with lines A, B, C and D, one sector each.
2. Send a quad that misses in bank 1 and hold its fill, then seven quads that hit, then four
   quads with hits to A, B, C and D. These lie beyond the assembly window, so they wait in
   bank 0's data FIFO and pin every way.
3. Send a quad with a miss E to set 5. It must wait, whichever way the pointer names.
4. Return the held fill.

The hits must read the data of A to D, E must be looked up only after one of them has read
its sector, and E must return its own data.

**Pinning by queued requests deadlocks.** ``bank_pipeline_queue_pins`` pins a line for each
queued request whose tag it holds, and it stops with a deadlock (review case 4 of
*Seine-TEX design review*). In its trace, tags T1 and T0 miss and take the two ways one
after the other, T2 waits on the full fill table behind T0's miss, and second
requests to T1 and T0 queue behind T2. Once both fills are written, the queued requests pin
both ways and T2 never finds a victim. The trace puts all requests in one quad, which the
coalescer would send as separate quads, so the test below uses separate quads. The same
case, a miss waiting on a full fill table with hits to every way queued behind it, is
reached in the passing runs, which pin by looked-up requests only. Directed test:

1. Fill set 5 of bank 0 with lines A, B, C and D, and deliver their groups.
2. Send eight misses to other sets of bank 0 and hold their fills.
3. Send a miss E to set 5, then hits to A, B, C and D.
4. Return the eight fills in any order.

E must replace one of A to D, the queued hit to that line must miss and fetch its sector
again, and all requests must be answered in order with their data.

**Credits given early or kept through a reset are lost.** ``l2_messages_early_credit`` lets
the L2 side grant a credit after the pin rises but before the top leaves reset, and
``l2_messages_l2_kept`` keeps the L2 side running through the core reset. Both fail "l2
credits are conserved" within a few rule firings of the start (traces of 5 to 9 firings in
the runs made), because the top's counter, cleared by the reset, never sees a credit that
the L2 side has counted as given. They show why the
release latency of ``l2_req_credit`` and the L2 side's reset with the block (*Seine-TEX
interface*, Release latencies and Core reset alone) are needed. Directed tests:

1. Release ``core_rst_n`` and give the L2 depth in credits, the first in the cycle that
   begins at R4 and one per cycle after it. Send as many misses as the depth. Their
   requests must leave without waiting for a further credit.
2. With requests outstanding at the L2 and a fill on its way, assert ``core_rst_n`` for its
   minimum length. The L2 model drops its requests and grants its depth again from R4.
   Repeat the misses. Each must be answered with its data, and STATUS.FILL_UNEXPECTED and
   STATUS.CREDIT_OVERFLOW must stay 0.

**The pending bit clears at the write.** A copy of the pipeline model that cleared the
pending bit and freed the fill entry when the fill register loaded, one edge before the
SRAM write sets the valid bit, failed "an outstanding fill keeps its line" after 1,278
states. A lookup of the same sector in the cycle between the two edges found it neither
valid nor pending and sent a second L2 request. The specification's rule, that the valid
bit is set, the pending bit cleared and the entry freed at the write, is the one modelled.
Directed test:

1. Send a miss to sector X of bank 0.
2. Send a second request to X timed so that its lookup falls in the cycle after X's fill
   reaches the bank input, one run for each offset from two cycles before to two after.

In each run MISSES must rise by 1 only, one L2 request and no more must carry X, and both
requests must return the filled data.

Decisions
---------

The model's writer had to settle the points below, and the specification must state each.
The *Seine-TEX specification* and *Seine-TEX interface* already state all of them but the
first and the third.

* The L2 side counts credits by input slots, and an id may come back as soon as its fill has
  been sent, while the credit of its earlier request is still held.
* The valid bit is set, the pending bit cleared and the fill entry freed at one edge, the
  SRAM write.
* The stall terms use the state at the start of the cycle, so a fill entry or FIFO slot that
  frees at an edge is seen from the next cycle.
* A hit to a pending sector takes no fill entry and waits in the data FIFO. With a full fill
  table it stalls in A1 as in A0, because only a valid sector passes.
* A way with no valid and no pending sector takes part in no tag compare, so the tags of a
  set never match twice, after reset or after an invalidation.
* A fill write has priority over the FIFO head's read of its way, and the read waits.
* A miss takes a way holding nothing first. Which eligible way it takes after that does not
  matter for ownership, data, order or deadlock.
* Only looked-up requests pin a line.
* The data FIFO is deeper than the fill table.
* The top leaves reset before the partitions, no message is sent to a partition in reset,
  and the L2 side drops its requests with the core reset and grants credits only from the
  release latency on.

Tests of the findings
---------------------

Each finding above has its directed test in the testbench.

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - What the run checks
   * - L2 id used again before its credit returns
     - ``misses``
     - the second request leaves with the first one's id while that credit is held, and each sector is fetched once
   * - A1 has an effect only with a data FIFO deeper than the fill table
     - ``misses``
     - hits behind a full fill table leave HITS flat in A0 and pass once an entry frees
   * - the pin rule hidden by least-recent-use replacement
     - ``pinning``
     - with every way of a set pinned, a miss to it does not reach L2 until a pin is released
   * - pinning by queued requests deadlocks
     - ``pinning``
     - review case 4 drains, with exact fetches, HITS and MISSES
   * - early credit, or an L2 kept running through reset
     - ``reset_core``
     - the first credit in the first allowed cycle, and every credit used after each core reset
   * - the pending bit must clear at the SRAM write
     - ``misses``
     - a second request at each offset from -2 to +2 cycles around the fill's write sends one L2 request only
