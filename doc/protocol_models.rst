Banting-disp protocol models
============================

Two protocols of the block have ordering and replay rules that are easy to get
wrong and hard to reach in simulation, so we check them exhaustively with small
Murphi models before trusting the RTL. ``model/ring_crossing.m`` holds the ring
station's request and acknowledge handshake between ``ring_clk`` and ``clk``, with
either reset arriving at any moment. ``model/dispatch_flush.m`` holds the path
from the group former through the rename port, the credits, the finish reports,
the commit and the flush, one rule per ``clk`` cycle. Both are checked with Rumur,
which turns a model into a C program that explores every reachable state.

Running them
------------

``make -f model/model.mk model`` builds and runs both models and a set of
variants under ``build/model``. It needs the Debian package ``rumur`` and a C
compiler. The C output is compiled with ``-O2 -mcx16``. It runs outside CI, and
took 10 minutes on the 15-core build machine while other jobs shared it,
building included.

Each variant is made from a model by a ``sed`` edit of one or two constants,
and must end as ``model/model.mk`` says, passing or failing with its own
message. A run that must fail uses one thread, so that it always reports the same
first error. A run that exceeds 300 s, prints no state count or ends any other
way fails, and its trace stays in ``build/model/NAME.log``.

Ring crossing model
-------------------

The model follows *Banting-disp specification*, section "Resets", and
*Banting-disp interface*, sections "Ring station" and "Resets and modes". Each
side changes state only on its own clock edge, from the values before the edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - State held
   * - Ring side
     - Command register (valid, read or write, word), ``req`` level, a pending
       response (status, data), the two-flop ``ack`` synchronizer
   * - Core side
     - Rest state (waiting for ``req`` low after a reset or an access), busy with
       a captured command, ``ack`` level, the response word held for the ring
       side, the two-flop ``req`` synchronizer, one microcode word
   * - Resets
     - ``rst_n`` and ``ring_rst_n``, each through its own ``reset_sync`` in both
       domains (the two catcher flops, which clear at once, then the two plain
       flops), and ``ring_reset_hold_q`` on the core side
   * - Ring master
     - One access open at a time: a read, or a write of one of two words

A reset that falls between edges 0 and 1 of a clock reaches the registers of that
domain at edge 3, or at edge 4 when the first plain flop resolves late, and the
domain works as usual at edges 1 and 2. After a rise between edges 0 and 1 the
registers are out of reset from edge 5. The core side of the crossing stays in
reset for three more ``clk`` edges after its view of the ring reset ends. The
response word has no reset, so the ring side can still take an answer that the
core side gave just before its reset. A first synchronizer flop that samples a
changing level may resolve to the old value for one edge, so ``req`` and ``ack``
cross in two or three edges.

A reset may fall at any step and rise at any later step, so a pulse can be
shorter than a cycle of either clock. The clocks interleave freely, except that
at least three ``clk`` edges come between two ``ring_clk`` edges. The block has
at least eight (1.111 ns against 10 ns), and three is the fewest at which the
model passes (finding 1). A request arrives whole in one ``ring_clk`` edge. Since
a frame is six beats, the master's next request arrives at the earliest six
``ring_clk`` edges after a response starts, or after the last edge at which the
ring side was in reset. A ring access waits for the store port for one ``clk``
cycle at most.

The checks:

- no access is done twice, or for an older request
- an access that a ring reset cancelled is done, if at all, before the ring side
  takes that reset, and an access answered with status 1 before its response
  starts
- a ``req`` that was high when a core reset fell is never taken as a new access
  once the core side has taken that reset, which includes a core reset shorter
  than a ``ring_clk`` cycle during a write
- the core reads the command only while the ring side holds it with ``req``
  high, and a write stores exactly the requested word in one step
- the master gets one response for every accepted request. Status 0 needs the
  access done once, and a read returns the word that the access read. Status 1
  needs a core reset under way during the access, or no access at all for a
  request that arrived while the ring side saw the core reset
- the ring side takes a response only while the core side holds its word
- from every state, once resets and requests stop, both sides return to rest
  and the master gets its answer within 16 ``ring_clk`` edges

The last check runs the model forward inside the checker, with four ``clk``
edges to each ``ring_clk`` edge, no late synchronizer flop and the store always
granted, and then undoes the run. One path to rest from every state is what a
Rumur liveness property asks for, and Rumur's own proof of one on this model had
not finished after 20 minutes.

The model leaves out the frame beats, pass-through traffic, register 0, bad
addresses and status 2, and the scan mode. The store is one word with three
values. A reset falls again only once its last pulse has settled in both domains.
Allowing a second pulse earlier grows the run to 71 million states and 15
minutes. The first catcher flop is taken to release on time, because a late
release is the same as a later rise in that domain alone.

Dispatch and flush model
------------------------

The model follows *Banting-disp specification*, sections "Pipeline", "Flow
control", "Flush" and "Completion table", and *Banting-disp interface*, sections
"Rename port", "Completion table", "Flush" and "Where requests meet". Every table
is at its smallest size at which requests still collide:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Size
     - Block
     - Model
   * - Completion table entries
     - 64
     - 4
   * - Tag values, with the wrap bit
     - 128
     - 8
   * - Rename credits
     - 8
     - 2
   * - Slots per group
     - 5
     - 2
   * - Finish reports per cycle
     - 8
     - 2

The stages are the pick (the credit count falls here and the tag is given), the
crossbar stage, the output register on the rename port, the credit pin register
and the registered can-send flag, which comes from the next count and a free
entry. The completion table has an operation mask, a finished mask and an
accepting flag per entry, the finish report register, and a commit stage that
decides one cycle ahead and looks one group past a commit already on the port.
Its pointers are the tags themselves, with the wrap bit above the entry index,
and the tags on the rename and commit ports and ``flush_tag`` carry the same
bits. Finish reports name only the entry. There is no other stall or bypass.

A flush acts in its own cycle with the interface's range rule. With H the oldest
group in flight (the one after a group on the commit port) and N the groups
holding entries, d = (``flush_tag`` - H) mod 8. When d is between 1 and N the
tail moves back to H + d, so d = N keeps every group even with all four entries
in use. When d is 0 or more than N every group in flight is discarded. Rename
keeps the group on its port in the flush cycle only when ``flush_tag`` is that
group's tag plus 1 (mod 8).

The environment offers a group of one or two operations in any cycle with
can-send set. Rename returns a credit in any cycle after it received a group,
and never more credits than groups. The back end reports operations of groups it
has seen on the rename port and not seen commit or discarded, including the group
on the port in that cycle. It flushes a group it holds, the tag after the
youngest group sent (which may be the group on the port in that cycle), the
group on the commit port, or the group that was on the commit port in the cycle
before. Every one of these is reached, including the tag after the youngest with
all four entries in use and nothing left to send, and a flush of the group
committed in F - 1 while another commits in F.

The checks:

- tags reach the rename port in order, and after a flush continue from the
  first discarded tag
- no group formed before a flush reaches the port after the flush cycle
- groups commit in tag order, only groups that the back end holds, and only
  after every operation was reported
- in a flush cycle rename drops the group on its port exactly when the table
  discards that group's entry
- rename never holds more groups than credits, the count never exceeds 2, and
  the tail never passes the head
- credits are back at 2 whenever no group is in the stages or at rename
- from every state, with no new group and no flush, the back end reporting and
  rename returning credits, the block drains to idle with full credits and
  can-send set within 24 cycles

Two things keep the run short. The tags are renumbered after every cycle so that
the oldest is 0, since the design only uses tags relative to the head, and the
drain check runs the pipeline forward inside the checker. A Rumur liveness
property on a smaller version of this model had not finished after 30 minutes.
Fault runs keep the tags as seen at the ports.

The model leaves out the instruction buffer, the rows, the group rules and the
decode, the group records, the core reset and the sequencer. A sequencer group is
a pick like any other, so its credit, entry and tag checks (review case R8) are
covered only in that sense. Reports for empty slots and for slots 5 to 7 are
never sent.

Results
-------

Figures are from one ``make model`` run with Rumur 2025.02.02 on the 15-core
build machine while other jobs shared it. Runs that must pass use every core,
and runs that must fail use one.

.. list-table::
   :header-rows: 1
   :widths: 30 34 14 8 14

   * - Run
     - Change
     - States
     - Time (s)
     - Result
   * - ``ring_crossing``
     - none
     - 9,705,830
     - 62
     - pass
   * - ``ring_slow_clk``
     - two ``clk`` edges between ``ring_clk`` edges
     - 1,039,003
     - 62
     - fails (finding 1)
   * - ``ring_stopped_clk``
     - no ``clk`` edge needed between ``ring_clk`` edges, and a cancelled or
       status 1 access may be done until the next request
     - 59,664
     - 2
     - fails (finding 3)
   * - ``ring_core_keeps_access``
     - core side ignores the ring reset and its hold
     - 9,498,044
     - 57
     - passes (finding 4)
   * - ``ring_req_before_rest``
     - ``req`` raised before ``ack`` is seen low, and the next request may
       follow a response at once
     - 1,437,068
     - 112
     - fails
   * - ``ring_waits_on_core_reset``
     - ring side ignores the core reset
     - 19,515
     - 1
     - fails
   * - ``ring_no_rest_after_reset``
     - core side leaves either reset without waiting for ``req`` low
     - 19,548
     - 1
     - fails
   * - ``ring_no_rest_after_core_reset``
     - core side leaves a core reset without waiting for ``req`` low
     - 21,325
     - 1
     - fails
   * - ``ring_no_plain_flops``
     - no plain flops, so a reset reaches the registers at the first edge, and
       the response status may take it an edge after the response flag
     - 358
     - 0
     - fails
   * - ``dispatch_flush``
     - none
     - 406,606
     - 188
     - pass
   * - ``dispatch_unsent_survive``
     - unsent groups survive a flush
     - 12
     - 0
     - fails
   * - ``dispatch_flush_over_commit``
     - a flush ignores the commit in its cycle
     - 2,317
     - 1
     - fails
   * - ``dispatch_late_credit``
     - can-send from the count before the pick, count falls at send
     - 3,683
     - 1
     - fails
   * - ``dispatch_no_wrap_bit``
     - flush range compared without the wrap bit
     - 16,608
     - 15
     - fails (finding 2)

Each seeded fault brings back a fault of the plan's review or of the reset
synchronizer, and is caught as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Case
     - Caught by
   * - ``ring_req_before_rest``
     - R7
     - a stale ``ack`` answers the next request while the core side no longer
       holds a word. With six-beat frames the stale ``ack`` is always gone in
       time (finding 4), so the run also lets a request follow a response at
       once
   * - ``ring_core_keeps_access``
     - R7, R18
     - not caught (finding 4)
   * - ``ring_waits_on_core_reset``
     - R7
     - the ring side raises ``req`` for a request that arrives during a core
       reset, and the core side leaves the reset with ``req`` already high and
       waits in rest for it to fall, so neither side returns to rest
   * - ``ring_no_rest_after_reset``
     - R7
     - the access is done after a ring reset cancelled it
   * - ``ring_no_rest_after_core_reset``
     - R7
     - the core side takes a ``req`` that was high when a short core reset fell
       as a new access
   * - ``ring_no_plain_flops``
     - Resets
     - a request that arrives as a core reset falls is answered with status 0,
       because the response flag takes the reset at that edge and the status
       register an edge later
   * - ``dispatch_unsent_survive``
     - R2
     - a discarded group on the rename port after the flush
   * - ``dispatch_flush_over_commit``
     - R3
     - the tail behind the head
   * - ``dispatch_no_wrap_bit``
     - R3, R19
     - a flush of the group on the commit port reads as keeping every group, so
       the table keeps the entry of the group on the rename port, which rename
       drops
   * - ``dispatch_late_credit``
     - R4
     - more groups at rename than credits

Case "Resets" is the reason that *Banting-disp specification*, section "Resets",
gives for the plain flops. Its own example, a store write enable that takes a
reset a cycle after the store address, is below this model, whose store is one
word without an address. The model shows the same kind of split between the
response flag and the status that goes with it.

Findings
--------

**1. The ring side can start a cancelled access after the ring reset falls, and
the clocks decide whether it is done in time.** With the plain flops the ring
side works as usual at the first two ``ring_clk`` edges after ``ring_rst_n``
falls. It can raise ``req`` for the open access there, for example for a request
that arrived at the last edge before the fall. The core side takes its own view
of a short ring reset within four ``clk`` edges and leaves it at the eighth edge
after the fall, then takes the command and does the access. The
interface, section "Resets and modes", allows this only while the reset has not
reached the ring-side registers, which is when the access counts as cancelled.
The model passes with three ``clk`` edges between ``ring_clk`` edges and fails
with two (``ring_slow_clk``), which gives this trace:

#. A read arrives, and ``ring_rst_n`` pulses low and high before the next edge of
   either clock.
#. The core side is in reset at its third and fourth ``clk`` edges and stays in
   reset for three more edges through ``ring_reset_hold_q``.
#. At the first ``ring_clk`` edge after the pulse the ring side, not yet in
   reset, raises ``req``.
#. The core side leaves reset at its eighth edge while its synchronizer still
   shows ``req`` low, so it leaves the rest state at once. At the ninth it sees
   ``req`` high and takes the command.
#. The third ``ring_clk`` edge after the pulse resets the ring side and cancels
   the access. At the next ``clk`` edge the core side does the read anyway.

With a write, the word lands after its cancellation. In the block there are at
least eight ``clk`` edges between ``ring_clk`` edges, and the access is done
five or six ``clk`` edges after ``req`` rises, before the ring side takes the
reset. At three ``clk`` edges the rule also needs the six-beat frames. If the
next request may follow a response at once, the ring side can still be waiting
for the last ``ack`` to fall when the reset falls, and raise ``req`` at the second
``ring_clk`` edge after it. A run with that change fails the same check. With
ring resets alone and no such gap, runs fail up to five ``clk`` edges between
``ring_clk`` edges and pass from six on. Note that a write whose ``req`` rises
after ``ring_rst_n`` fell is now done in the block, so ``+test=resets`` must
accept the new word for such a write, where the case of review R18 expected the
old one. The specification should
state that ``clk`` runs at least three times as fast as ``ring_clk`` for the
crossing, next to the requirement of finding 3.

**2. A flush of a group committed in the cycle before can strand an entry.** With
6-bit tags a group that committed at F - 1 looks like the youngest in flight once
63 groups hold entries, so the interface's two sentences on such a flush disagree.
As a case for ``+test=flush``:

#. Tags 0 to 62 are sent and group 63 is in the crossbar stage. Group 0
   commits in cycle F - 1.
#. In F, ``flush_valid`` is high with ``flush_tag`` = 0.
#. With H = 1 and N = 63, d = 63 is at most N, so no entry is discarded, but
   group 63 is killed because it was not sent. Its entry is never freed, group 63
   never commits and the block stops. The sentence on committed groups would
   discard groups 1 to 63 instead.

The 7-bit tags resolve this. With the wrap bit, d = (0 - 1) mod 128 = 127 is
more than N, so every group in flight is discarded, and the tag after the
youngest (d = N) keeps all of them even with 64 in flight. Every group committed
in F or F - 1 can now be flushed, so the design run includes those flushes, and
the variant that added them (``dispatch_late_flush``) is gone.
``dispatch_no_wrap_bit`` drops the wrap bit from the table's comparison and fails
on the same kind of case. In the model's tags, groups 0 to 3 hold the four
entries, group 0 is on the commit port, group 2 on the rename port and group 3 in
the crossbar stage. A flush of tag 0 reads as d = 3 = N, so the table keeps
groups 1 to 3, while rename drops group 2 and the flush kills group 3.

**3. The crossing needs ``clk`` running.** If no ``clk`` edge comes while the ring
side takes a short core reset, leaves it and takes the next request, the core
side takes its own view of the reset only afterwards, with ``req`` already high.
It never sees ``req`` low and never answers. With three ``clk`` edges between
``ring_clk`` edges the model passes. This holds in both modes, and only needs the
``req`` synchronizer and the core side of the crossing to stay clocked while ring
traffic can arrive. The specification should state it. It is not a fault of the
design.

**4. Two guards of the crossing no longer change an outcome.** The core side's
view of the ring reset, with ``ring_reset_hold_q``, can be ignored altogether
(``ring_core_keeps_access`` passes), and so can the ring side's wait for ``ack``
low before it raises ``req`` (a run with that fault alone passes with exactly the
states of the design run). A command that the core side has taken is done within
two ``clk`` cycles, before the ring side takes the reset, and the core side goes
back to rest once ``req`` falls. A stale ``ack`` falls about
three ``clk`` cycles after ``req``, long before a six-beat response and a
six-beat request have passed. The hold was the fix of review case R18, which
this model found, and the release of the new ``reset_sync``, two edges later,
already covers that case. We suggest keeping both guards, since they cost a few
flops and cover a slower ``clk``, but ``+test=resets`` cannot show that they
work.

Decisions taken in the models
-----------------------------

These points are not stated in the specification or the interface, and the
models had to choose:

- A ring reset also ends the master's open access as it falls. The master is on
  the ring, gets no response, and starts over. The station may still do the
  access until the ring side takes the reset, and a response that starts after
  the fall is cut short and dropped.
- A ``req`` counts as stale for a core reset only when it was high as the reset
  fell. A ``req`` that the ring side raises in the two edges before it sees the
  reset can be taken by the core side after its own reset, and the access is
  then answered with status 1, which the interface allows.
- A response status that misses a reset, in ``ring_no_plain_flops``, holds an
  earlier status 0 with zero data.
- Rename returns a credit at the earliest in the cycle after the group reached
  it, and the credit is counted a cycle later still (the credit pin register).
- The commit stage decides in the cycle before the commit port from the finished
  bits at the start of that cycle. A report that arrives in cycle t is taken in
  t + 1, and its group commits at the earliest in t + 3, as the interface says.
- The accepting flag of an entry (reports count from the group's cycle on the
  port) never changed an outcome. The registered report and the back end's rules
  already keep a stale report from marking a new group.
