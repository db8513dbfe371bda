Banting-disp specification
==========================

Banting-disp is the dispatch group former and instruction cracking unit of our
server core, and each of the chip's 32 cores has one. Every cycle it can take a
fetch group of eight predecoded Power ISA instructions into an instruction buffer,
and it sends rename one group of up to five operations with a group tag. Load and
store with update are cracked into two operations. Load and store multiple and the
string instructions are expanded by a microcode sequencer, whose store is patched
over the register ring. A group completion table (GCT) tracks the 64 groups in
flight, takes eight finish reports per cycle, commits one group per cycle in order
and handles flushes. The block is about 36,000 placed cells (planned at 50,000)
and 16 SRAM macros on ASAP7 with M8 and M9 removed. It runs at 900 MHz (1.111 ns) at SS, 0.63 V, 100 C,
and is laid out flat as one level named ``banting_disp``.

What the ports and ring registers show is specified in *Banting-disp interface*.
This document describes how the block does it, and derives its main sizes and
margins. Figures that rest on the macros' typical-only Liberty views are marked as
estimates. Figures measured since the plan name the run that made them.

Pipeline
--------

The table follows an instruction that arrives at an empty buffer while credits
and GCT entries are free. Cycle 0 is the cycle in which ``fetch_valid`` and
``fetch_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Cycle
     - Stage
     - What happens
   * - 0
     - transfer
     - The fetch group is captured in the input register at the end of the cycle.
   * - 1
     - write
     - The input register is written into the eight buffer SRAMs, slot i into
       ``u_ibuf_ram[i]``.
   * - 2
     - read
     - The read address is presented. The data leaves the macros about 200 ps
       into cycle 3, 240 ps after their own earlier clock.
   * - 3
     - row
     - The data is captured into a row register, and its rule bits into the
       rule-bit copy beside the group former.
   * - 4
     - decode and form
     - The lanes decode the candidates while the group former picks the next
       group, gives it a tag and registers the slot selects.
   * - 5
     - crossbar
     - The five slots are filled from the lane outputs or from the sequencer.
   * - 6
     - out
     - The group is on the rename port.

The latency is therefore 6 cycles, against the limit of 10. We
keep the 4 spare cycles for a stage that timing may still ask for, such as a
register after the buffer read. The measured figure will come from the
testbench's latency run (``FIGURE latency_cycles``), which has not been run yet.

In steady state one group leaves per cycle. The buffer reads a fetch group ahead
whenever a row register will be free, so the former always sees two rows of
candidates while the other two rows are being filled.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 42 16

   * - Unit
     - Module
     - Contents
     - Cells (estimate)
   * - Input and buffer control
     - ``fetch_in``, ``ibuf_ctrl``
     - Input register, write and read pointers, occupancy, ``fetch_ready``
     - 1,500
   * - Instruction buffer
     - ``ibuf_ram`` x8
     - 64 fetch groups, SRAM i holding slot i of every group
     - macros
   * - Rows
     - ``ibuf_rows``
     - Four row registers of one fetch group each, used as a circular window
     - 2,500
   * - Rule-bit copy
     - ``ibuf_rows``
     - The rule bits of the four rows, about 224 flops
     - 600
   * - Candidate rotator
     - ``ibuf_rows``
     - Gives lane c the candidate c places after the head
     - 1,500
   * - Decode lanes
     - ``decode_lane`` x ``DECODE_LANES``
     - Full decode to operations, cracking of the update forms
     - 25,000 (8 lanes)
   * - Group former
     - ``group_former``
     - Group rules, head update, slot selects, tag allocation
     - 1,500
   * - Operation crossbar and output
     - ``op_crossbar``, ``rename_out``
     - 8-to-5 selection, output register, rename credit counter
     - 6,000
   * - Microcode sequencer
     - ``ucode_seq``
     - Routine start, step counter, register count, sequencer groups
     - 2,500
   * - Microcode store
     - ``ucode_ram`` x4
     - 1,024 templates of 64 bits
     - macros
   * - Completion table
     - ``gct``
     - 64 entries, finish reports, in-order commit, flush
     - 4,500
   * - Group records
     - ``gct_ram`` x4
     - The 256-bit record of each group
     - macros
   * - Ring station
     - ``ring_station``
     - Ring framing, status register and microcode access, crossing to ``clk``
     - 1,500
   * - Activity control
     - ``activity_ctrl``
     - Activity flags and the enables of the root clock gates
     - 200
   * - Wrappers
     - ``clock_gate``, ``sync_cell``, ``reset_sync``
     - Kit clock gates, two-flop synchronizers, reset synchronizers
     - 200
   * - Package
     - ``disp_pkg``
     - ``DECODE_LANES``, field widths and types
     - none

The plan estimated about 47,500 cells for the logic, and layout about 6,000 to
8,000 more, counted bottom-up: about 1,300 port buffers, tie cells for constant macro pins
(one per macro bus where the flow allows, else about 900), 0 to 3,300 hold cells
at the SRAM inputs (see `Memories`_), the clock tree and repair. The count by stage
is reported against this table (see `Cells and decode lanes`_), where the
measured figures are.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 16 34

   * - Instance
     - Macro
     - Size (um)
     - Ports
     - Contents
   * - ``u_ibuf_ram[0..7]``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 1R1W on ``clk``
     - For slot i of each fetch group, the instruction, its predecode byte, byte
       i of the fetch group address and the slot valid bit (49 of 64 bits)
   * - ``u_ucode_ram[0..3]``
     - fakeram_256x64
     - 16.72 x 42.0
     - 1RW on ``clk``
     - Template t of each of the 256 lines. The sequencer reads a whole line
       across the four banks, the ring writes one word
   * - ``u_gct_ram[0..3]``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 1R1W on ``clk``
     - Bits 64k+63 to 64k of each group record

Every macro has its signal pins on its west edge on M4 and only a typical Liberty
view. We derate the macros' timing by 10% for that reason, and every timing figure
that rests on them is an estimate. The derated view gives 240 ps from clock to read
data, and 55 ps of setup and of hold on every input. The hold does not shrink at
FF, because the view does not change with the corner.

The macros are clocked 40 to 50 ps ahead of the registers that drive them, from a
branch of the tree tapped nearer the root. This closes hold at the macro inputs
without delay cells and gives the read data an earlier start. The write, address
and enable registers sit next to the macro pins. The write mask is tied high.

Each macro sits behind its own wrapper and has our own behavioural model, because
the kit's fakeregfile model has the wrong ports. A read and a write of the same
address in one cycle return the old word. The design never relies on either
outcome, because the buffer reads an entry no earlier than the cycle after its
write, and the GCT reads a record no earlier than the cycle after its write. The
microcode store has one port, which the sequencer and the ring share (see
`Microcode sequencer`_).

Group-rule loop
---------------

The group former is the critical loop. Its decision over the current candidates
sets the head, and the head sets the next cycle's candidates. We keep the loop
small by letting it see only predecode bits.

The loop state is a one-hot head slot (8 bits), a one-hot oldest-row pointer
(4 bits) and the four row valid bits. The rules read only the class (3 bits), the
cracked, microcoded and group-end bits and the slot valid bit of each instruction.
These 7 bits of all 32 slots in the four rows are held in a rule-bit copy of 224
flops next to the group former, so the loop reaches neither the SRAMs, the payload
rows nor the lanes.

In one cycle the loop does the following:

1. It rotates the rule bits of the two oldest rows to eight candidates, starting
   at the head.
2. It forms prefix counts of operations (a cracked instruction counts 2) and of
   load, store and fixed-point operations (the second operation of a cracked
   instruction is fixed-point).
3. It finds the longest run from the head that obeys every group rule, and sends
   it when a rename credit and a free GCT entry are both available.
4. It moves the head and the oldest-row pointer past the run.

The rules themselves are in *Banting-disp interface*, section "Group rules". For
example, ``addi``, ``lwzu``, ``bc`` fill slot 0 with ``addi``, slots 1 and 2 with
the load and its address update, leave slot 3 empty and put ``bc`` in slot 4.

The payload never passes through the loop. A rotator driven by the same registered
head and row pointer gives lane c the candidate c places after the head, from the
two oldest rows, so the lanes see the candidates in program order while the former
decides. The former considers only the first ``DECODE_LANES`` candidates, which is
what lets the block run with 6, 7 or 8 lanes. It registers a one-hot select for
each of the five slots, and the crossbar uses them a cycle later on the registered
lane outputs.

When the run holds no invalid slot, slot j can only take an operation of
candidates 0 to j. An invalid slot is taken into the run and gives no operation,
so it moves every later operation to a slot below its candidate number. Fetch
groups that start at a branch target or end at a taken branch do this often.
So the former registers, for each slot, a one-hot select over both operations of
every considered candidate, and the crossbar is a full 8-to-5 operation
crossbar. Only the selects that can ever be set are registered: op0 of candidate
c reaches slot j only when j is at most 2c (or j is 4, for a branch), and op1
only slots 1 to 2c + 1. This is also what gives lanes beyond the fifth their
work. With full fetch groups five candidates always cover a group, and the later
lanes only feed a group whose run holds invalid slots.

Flow control
------------

There is no global stall. Each source of back-pressure stops one place, and the
stages after it drain on their own.

Rename credits
   The credit counter starts at 8, the depth of rename's input queue. It falls in
   the cycle the group former picks a group, and rises once per ``rename_credit``
   pulse and once per picked group that a flush kills before it is sent. The
   former reads a registered can-send flag that is computed from the next count,
   with the pick choosing between two precomputed values, so no group is picked
   without a credit. The stages after the former never hold a group, because
   every group they carry already has its credit.

Buffer read
   The buffer issues a read only when a row register will be free. It uses a
   registered count of free rows that allows for the read in flight.

Fetch ready
   ``fetch_ready`` comes from a flop. Its input accounts for the transfer in the
   current cycle (``fetch_valid`` from the pin and the ready flop), so exactly 64
   fetch groups are taken into a full buffer and none is overwritten.

Pointers
   The buffer and GCT pointers are 7 bits, with a wrap bit above the 6-bit index,
   so a full table and an empty one differ. The GCT's pointers are the tags
   themselves, and the wrap bit goes out on the rename and commit ports and comes
   back on ``flush_tag``, so a flush that keeps all 64 groups in flight differs
   from one that discards them all.

A rename stall therefore reaches only the group former. Its head stops, the rows
stop being consumed, the buffer stops reading when no row is free, and
``fetch_ready`` falls when the buffer is full.

Flush
-----

``flush_valid`` acts in its own cycle F. It arrives 555 ps into the cycle and only
needs one gate before the stage valid registers and the GCT pointers. In F every
group that is formed but not yet sent is killed and its credit restored, the GCT
tail returns to ``flush_tag`` (compared over all 7 bits), and every instruction not yet in a sent group is
dropped. That includes a fetch transfer completing in F and the sequencer's
current routine. From F + 1 on no discarded tag reaches the rename port, and the
group on the port in F is dropped by rename unless ``flush_tag`` is its tag
plus 1. A group has committed once it is on the commit port, so a
``flush_tag`` that names it is taken as naming the oldest group still in flight,
and a group that the flush discards never reaches the commit port.

The exact rules, including the cases where a flush meets a commit or a finish
report, are in *Banting-disp interface*, sections "Flush" and "Where requests
meet".

Microcode sequencer
-------------------

The sequencing follows the scheme of "Design of a Centralized Instruction Window
Superscalar for Evaluation of OROCHI", section 4.2.1 (Multiple load). A routine
starts with an address set-up operation, then sends one access per register at a
word stride, driven by a step counter against the register count. The report sets
up the base less 4 so that each later address step adds 4. We give each access its
own offset of 4k from the set-up result instead, so an access needs no address
operation of its own.

When a microcoded instruction reaches the head, its lane passes the routine's line
and the operands (RT or RS, RA, RB, and D or NB) to ``ucode_seq``. The sequencer
reads the line (four templates T0 to T3, 256 bits) in one access across the four
banks. It then sends the routine as groups of its own. The first holds T0 and
accesses 0 and 1, and every later one holds the next two accesses. The access
count of each routine, the templates and the fields of each operation are given
in *Banting-disp interface*, section "Microcode sequencer". A few examples:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Instruction
     - Accesses
     - Groups
   * - ``lmw r2, 8(r1)``
     - 30
     - 15, loading r2 to r31 at offsets 0 to 116
   * - ``stswi r30, r4, 0``
     - 8
     - 4, storing r30, r31 and r0 to r5 (n = 32 when NB is 0)
   * - ``lswi r5, r4, 5``
     - 2
     - 1, the second access moving 1 byte

The sequencer is a source that the group former sends, not a side path. While a
routine runs, the former holds its head on the microcoded instruction and sends
one sequencer group per cycle, under the same credit, GCT entry and tag checks and
the same per-group limits as any other group. The step counter advances only when
a group is sent, and the routine's last group releases the head. A routine's
groups therefore leave in order between the groups before and after it.

The ring reads and writes the store through the core-clock side of the ring
station. The sequencer reads the routine's line once, when the routine starts,
and keeps the four templates in registers (33 used bits each). Two such reads are
at least two cycles apart, so a ring access waits at most one cycle behind a
sequencer read, and the plan's escape after 16 waiting cycles is not needed. A
ring write reaches a routine only if it lands before the routine's read.

Completion table
----------------

Each of the 64 entries keeps a valid bit, a 5-bit operation mask and a 5-bit
finished mask in flops (704 flops). A group is dispatched from the crossbar
stage, the cycle before it is on the rename port, and its 256-bit group record
is written into the four GCT SRAMs at the end of its port cycle. The eight
finish reports are registered at the east edge and applied in the next cycle,
each setting one finished bit. A report that arrived in the cycle in which its
entry was dispatched is dropped when it is applied, because its group was not
yet on the rename port and the entry's previous group had left. The oldest group
commits when its finished mask equals its operation mask, at most one group per
cycle. Its record is read ahead, so it goes out on the commit port with
``commit_valid`` and the tag. The earliest report taken arrives in the port
cycle, so a commit uses a read made at least one cycle after the record's write,
and the memories' old data on a read and write of one address is never used. The
timing of finish and commit as seen at the ports is in *Banting-disp interface*,
section "Completion table".

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 30 30

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
     - Root gates
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - Everything but the ring side of the ring station
     - ``u_cg_fetch``, ``u_cg_pipe``, ``u_cg_seq``, ``u_cg_gct``,
       ``u_cg_ringcore``
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Ring framing and the ring side of the crossing
     - ``u_cg_ring``

The two clocks are asynchronous. Both take 33 ps of setup and 8 ps of hold
uncertainty. Hold is checked at SS and at FF. The macro branch of the ``clk`` tree
runs 40 to 50 ps ahead of the registers (see `Memories`_), and the registers at
the ports are kept near the tree's mean arrival, because every port budget counts
from it.

Resets
------

Each domain has its own reset input, ``rst_n`` and ``ring_rst_n``, active low. A
reset is asserted asynchronously, and each domain takes it through a
``reset_sync``. The flops behind it use a synchronous reset, because no ASAP7 scan
flop has an asynchronous reset. While a reset is asserted and for a few cycles
after its release, the root gates of its domain stay open so the reset reaches
every flop.

In ``reset_sync`` a pair of flops with an asynchronous clear catches a pulse of
any width and holds it for two edges past its end. Their clear has no timing
relation to the clock, so two plain flops follow them, and only the second
drives the synchronous resets, the clock-gate enables and, through them, the
macro controls. Without those two flops a reset that falls just before an edge
could reach the microcode store's write enable a cycle after its address, and a
ring write would land on the wrong word of a store that no reset clears. With
them, both edges of the reset are timed paths from a flop. The reset reaches the
registers at the third clock edge after the input falls and leaves them at the
fifth after it rises. ``scripts/check_reset_paths.tcl`` checks on the netlist
that nothing but those plain flops is reached from a reset pin.

No port accepts a transfer while the logic behind it is in reset. A reset of one
domain alone does the following.

Core reset
   ``fetch_ready``, ``rename_valid`` and ``commit_valid`` are 0, and credits,
   finish reports and flushes are ignored until ``fetch_ready`` first rises. The
   buffer, rows, groups in flight and a running routine are dropped, the credit
   count returns to 8 and tags restart at 0. The microcode store keeps its
   contents. The ring side keeps passing frames and answers requests for this
   station with status 1 (core in reset).

Ring reset
   ``ring_out_valid`` is 0 and ring beats are dropped, with any frame in progress.
   An open access is cancelled. A cancelled write is not done, unless the core
   side had already done it whole. The core domain keeps dispatching.

The crossing between the ring side and the core side is a four-phase request and
acknowledge of levels that rest at 0. The command (space, address and 64 bits of
data) is held in ring-side flops while the request is high, and both levels pass
through ``sync_cell`` synchronizers. Each domain's reset is also synchronized into
the other domain, and the handshake flops on both sides clear on either reset.
The core side acts only on a command whose valid bit its own reset clears, and
only after it has seen the request low, so a request left high across a reset is
never taken as a new one. A reset of either domain in any phase of the handshake
therefore leaves both sides idle and replays no access. A microcode write is one
cycle on the macro port, so the store holds either the old word or the whole new
word. The port-level rules are in *Banting-disp interface*, section "Resets and
modes".

Modes
-----

The block has two modes, ``func`` and ``shift``, each with its own constraints.
In ``func``, ``scan_en`` and ``scan_mode`` are 0 by case analysis. In ``shift``
both are 1 by case analysis and both clocks run at 100 MHz. ``scan_mode`` passes
the raw reset inputs around the synchronizers so the tester controls reset, and
``scan_en`` opens every clock gate.

Scan
----

There are 16 chains and each stays within one clock domain. Chains 0 to 14 are on
``clk`` and chain 15 is on ``ring_clk``. Every chain holds fewer than 500 flops, so
the ``clk`` chains take at most 7,485 flops and a full load takes 5 us at 100 MHz.
The kit's scan flops have only an inverted output, so a chain of odd length
inverts its data.

Clock gating and idle
---------------------

The core's shallow idle state keeps ``clk`` running, so an idle block still pays
for every clocked flop. Gating at the root is what meets the idle limit, which
allows standard-cell power when idle to be at most 15% of the power at full load.
Idle means an empty buffer, no group formed or in flight, and a quiet ring.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Gate
     - Clock
     - Flops behind it
   * - ``u_cg_fetch``
     - ``clk``
     - Input register and buffer control
   * - ``u_cg_pipe``
     - ``clk``
     - Rows, rule-bit copy, lanes, group former, crossbar and output register
   * - ``u_cg_seq``
     - ``clk``
     - Microcode sequencer
   * - ``u_cg_gct``
     - ``clk``
     - Completion table
   * - ``u_cg_ringcore``
     - ``clk``
     - Core side of the ring station
   * - ``u_cg_ring``
     - ``ring_clk``
     - Ring side of the ring station

Each gate's enable is its activity flag, OR its domain's reset held a few cycles
past release, OR ``scan_en``. The activity flags reset to 1 so that reset reaches
every flop behind a gate. Each downstream gate opens a stage ahead, from the valid
of the stage before it. Two gates also take a raw input pin so that the first
transfer after idle is never lost. ``u_cg_fetch`` takes ``fetch_valid``, and
``u_cg_ring`` takes ``ring_in_valid`` for the ring's first-beat register. The
``fetch_valid`` path is 500 ps plus two gates, against the root gate's earlier
clock (see `Port budgets`_).

When the block is idle, only the gates, the activity flags, the credit counter and
the synchronizers are clocked. The credit counter stays ungated because rename can
return credits at any time.

Stop and wake counts
~~~~~~~~~~~~~~~~~~~~

A unit is idle from the first cycle in which its activity term is low. The
fetch, pipe and completion table terms look one cycle ahead and reach the gate
through a flag register, so these gates give one more edge after their unit
goes idle. The sequencer, ring core and ring terms come from registers and act
in the same cycle, so these gates close in the first idle cycle. In the tables,
cycle n begins at clock edge n, and a transfer in cycle t is taken at edge
t + 1.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Gate
     - Activity term
     - Edges after idle
     - First edge after idle
   * - ``u_cg_fetch``
     - A fetch group held after this cycle, or a transfer in it
     - 1
     - t + 1 for ``fetch_valid`` or ``flush_valid`` in cycle t
   * - ``u_cg_pipe``
     - Fetch activity, a pick, or a group in the crossbar stage
     - 1
     - t + 2 after a fetch transfer in t, t + 1 for a flush in t
   * - ``u_cg_seq``
     - Pipe activity (through its flag), or the sequencer reading its line,
       holding groups or serving a ring request to the store
     - 1 after the pipe, 0 after the sequencer
     - t + 2 after a fetch transfer, or the edge that ends the first cycle of
       a ring request to the store
   * - ``u_cg_gct``
     - Groups in flight, a commit, a record write or a dispatch, or pipe
       activity (through its flag)
     - 1
     - t + 2 after a fetch transfer
   * - ``u_cg_ringcore``
     - Core side of the ring station away from its idle state, its request
       seen, or its reset
     - 0
     - The edge that ends the first cycle in which the synchronized request is
       high
   * - ``u_cg_ring``
     - A beat in the port register, ``ring_out_valid``, a frame under way, the
       FIFO, a response or the handshake
     - 0
     - ``ring_clk`` edge u + 1 for ``ring_in_valid`` in ring cycle u

Every gate is open during its domain's reset and for 3 edges after the
synchronized reset is released.

A fetch group transferred in cycle t is written at edge t + 2 and read into the
rows at edge t + 4, so the pipe gate runs 2 edges before its first work. The
completion table is first needed at the pick, t + 4 at the earliest. Finish
reports and flushes name groups in flight, while the table is already busy. A
flush with nothing in flight opens the fetch and pipe gates for its own edge
only. Credits need no gate, because the credit counter runs on ``clk``.

At the ports, a burst of fetch groups after idle, with its first transfer in
cycle t, its last group on the rename port in cycle R and its last commit in
cycle C, gives these edges:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Gate
     - First edge
     - Last edge
     - Closed from edge
   * - ``u_cg_fetch``
     - t + 1
     - R - 1
     - R
   * - ``u_cg_pipe``, ``u_cg_seq``
     - t + 2
     - R + 1
     - R + 2
   * - ``u_cg_gct``
     - t + 2
     - max(C + 2, R + 1)
     - max(C + 3, R + 2)

The fetch gate's last edge is the one that ends the pick that empties the
buffer. When a group closes in the middle of the last fetch group, the head
passes the invalid slots after it only at a later cycle with a credit and a
free entry, and the buffer empties then. A fetch group with no valid slot,
transferred in cycle t, gives the fetch gate edges t + 1 and t + 2 and the pipe,
sequencer and completion table gates edge t + 2. On the ring, the last edge of
``u_cg_ring`` ends the last cycle of ``ring_out_valid``, and the ring core gate
has closed before the first beat of the response leaves.

SLVT cells are kept to the group-rule loop and the worst paths. Each SLVT cell
leaks about ten times as much as the same cell in LVT (INVx1 at TT in the kit's
Liberty), and at most 25% of the cells may be SLVT.

Floorplan and power grid
------------------------

The layout is described in *Banting-disp floorplan*. In short, the core is
178.2 x 111.8 um with the long edges north and south, and the die is
182.5 x 116.1 um. The plan first estimated 6,200 um2 of cells (50,000 cells at
about 0.124 um2 each) and a core of 190 x 120 um. The synthesized netlist came to
4,741 um2 of cells at the floorplan (with the scan flops, commit 4521962), and the
outline was fixed at RTL freeze from that figure and the 5,618 um2 of macros:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macros
     - Count
     - Area each (um2)
     - Area (um2)
   * - fakeregfile_64x64
     - 12
     - 234.1
     - 2,809
   * - fakeram_256x64
     - 4
     - 702.2
     - 2,809
   * - Total
     - 16
     -
     - 5,618

At 52% utilization, 10,359 um2 of cells and macros need 19,921 um2 of core. A
1.6:1 rectangle of that area is 178.5 x 111.6 um. Rounded to whole rows and
sites it is 178.20 x 111.78 um (19,919 um2, 52.0%). Utilization is standard-cell
plus macro area over core area, on the synthesized netlist at the floorplan.

The macros follow the data flow and stay near the east and west edges, where
the supply enters. The buffer SRAMs sit in the north-west and north-east
corners (slots 0 to 3 west, 4 to 7 east), each group as two mirrored pairs whose
pins face a shared channel, with the fetch pins of each slot above its macro and
the input register between the groups. The microcode macros stand as one row of
two mirrored pairs against the west edge under the west buffer group, with the
ring station under them. The GCT macros stand as one row of two pairs in the
south-east corner, beside the finish, flush and commit pins on the east edge.
The rows, rotator and lanes fill the rows east of the microcode store, the group
former and the rule-bit copy (the 224 rule bits of the four rows) sit among them,
and the crossbar and output register are at the south under the rename pins. The
group-rule loop closes within the rule-bit copy and the former, which reach
neither the SRAMs nor the payload rows (see `Group-rule loop`_), so the legs to
the buffer corners (about 90 to 120 um) are not in the loop.

Signals and the grid share M1 to M7. M1 and M2 carry the rails. M5 straps at a
pitch of 10 um or less run over the cells and over the macros to reach their M4
supply pins. M6 straps carry the current across from the edges, and M7 straps tie
the M6 straps together. VDD and VSS each have an M7 strap on the east and on the
west core edge, and these are the block's supply pins.

IR drop budget
--------------

The limit on static drop is 3% per rail, which is 21 mV of 0.7 V at the typical
corner. The macros are counted at 2 mW per 1R1W macro and 3 mW per
microcode macro, 36 mW or 51 mA in all.

Every milliampere crosses M6 from the east or west edge, the macros' too. For cells
spread evenly and fed from both sides, the drop at the center is

   V = I x R x W / (8 x H x d)

where W = 178.2 um is the distance between the feeds, H = 111.8 um the height, R
the M6 sheet resistance and d the share of the M6 tracks that one net takes. R is
0.38 ohm/sq, from the kit's M6 wire resistance of 11.9 ohm/um at 32 nm width. A
load I at a distance a from its edge adds I x r x a / 2 at the center, with
r = R / (d x H) per um. The cells drew about 14 mW, or 20 mA, at the sustained
workload in the last sign-off run on the earlier outline (run third_full_pass).

With d = 0.25, r is 0.0136 ohm/um and the cells give 6.1 mV at the center. Each
macro group stays within 56 um of its feed (the buffer groups and the GCT) or
within 92 um (the microcode row, whose inner pair is centred 67 um in), and
their terms at the center add up to about 12 mV (microcode 5.2, buffer
groups 4.3, GCT 2.2). The center is not the worst
point, though, since each group's drop peaks over the group itself. A
two-dimensional model of the M6 and M7 sheets, with each load spread over its
area and the cells over the rows, puts the worst point at about 19 mV between
the buffer groups. That model read 27 mV for an earlier arrangement with the
buffer in one row along the north edge, where sign-off read 26.5 mV. The drop
from M6 down to the rails adds under 2 mV with M5 at a 2.7 um pitch. M6 keeps
d = 0.25 for each net, half of the layer. These figures are estimates, and the
sign-off figures are in *Banting-disp floorplan* (IR drop).

Sizes and margins
-----------------

SRAM read path
~~~~~~~~~~~~~~

The macro clock leads by 40 to 50 ps, so the read data leaves the macros about
190 to 200 ps after the registers' clock edge (240 ps derated). With 33 ps of
uncertainty and about 25 ps of setup at the row register, about 850 ps remain for
the wire and buffers from the macro pins to the rows and the rule-bit copy at the
center, about 100 um from the farthest buffer SRAM. This is an estimate that rests
on the typical-only view.

The paths into the macros start at registers next to their pins. They have
1,111 - 50 - 55 - 33 = 973 ps for clock-to-Q and a short wire, which leaves several
hundred ps of slack. For hold, the data must stay 55 + 8 = 63 ps past the macro's
edge. It changes at the lead plus the driving register's clock-to-Q. With the
kit's SDFHx1 at about 30 to 45 ps at FF and 55 to 90 ps at SS, that is 70 to 95 ps
at FF and more at SS, so hold closes without delay cells while the lead is kept.
The margin at FF is only 7 to 32 ps before derates, which is why hold at FF and SS
to all 16 macros is checked after the tree, with the count of cells that hold
repair adds.

Group-rule loop timing
~~~~~~~~~~~~~~~~~~~~~~

Between two flops of the loop, the period less 33 ps of uncertainty, about 25 ps
of setup and about 15 ps of derate on the divergent clock branches leaves 1,038 ps.
After the 5% derate on the path and about 70 ps of clock-to-Q (SDFHx1 at SS, at a
fanout of four), about 917 ps remain for logic. The loop needs about 23 levels,
counted as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Levels
   * - Rotate the rule bits to eight candidates (16 to 1 one-hot, head fanout buffered)
     - 5
   * - Saturating prefix counts of operations, loads, stores and fixed-point
     - 9
   * - Legality of each prefix and the first candidate that breaks a rule
     - 4
   * - New head and row pointer, gated by can-send, a free entry and flush
     - 5

A NAND2 of the kit at a fanout of four takes about 30 to 35 ps at SS in LVT, so the
loop takes about 700 to 800 ps. This estimate is replaced by the first synthesis
timing report, and SLVT is used on the loop where that report asks for it.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers. Every input is
driven by a BUFx4_ASAP7_75t_L and every output carries 10 fF. The time left inside
the block is the period less the outside delay and the 33 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Ports
     - Outside
     - Inside
     - Path inside
   * - ``fetch_*`` in
     - 500 ps
     - 578 ps
     - Pin buffer and a short wire to the input register
   * - ``fetch_valid`` to ``u_cg_fetch``
     - 500 ps
     - 578 ps less the insertion delay below the gate
     - Pin buffer and two gates to the root gate at the north center
   * - ``fetch_ready`` out
     - 500 ps
     - 578 ps
     - Clock-to-Q and the output buffer
   * - ``rename_*`` out
     - 445 ps
     - 633 ps
     - Output register under the south pins, clock-to-Q and the output buffer
   * - ``rename_credit`` in
     - 445 ps
     - 633 ps
     - Pin register at the south edge
   * - ``finish_*`` in
     - 555 ps
     - 523 ps
     - Pin registers at the east edge
   * - ``flush_*`` in
     - 555 ps
     - 523 ps
     - One gate before the stage valid registers and the GCT pointers, about
       100 um from the east edge at the farthest
   * - ``commit_*`` out
     - 500 ps
     - 578 ps
     - Output register at the east edge
   * - ``ring_*``
     - 4 ns
     - about 6 ns
     - Pin registers at the west edge
   * - ``scan_*``
     - 40% of the period
     - 60% of the period
     - First and last flop of each chain

The flush path is the tightest of these. The setup of the receiving register
comes out of each inside figure.

Credits
~~~~~~~

A credit spent at a pick in cycle P can be used again at the earliest in cycle
P + 4 + r, where r is the number of cycles from the group's cycle on the rename
port to its ``rename_credit`` pulse. The 4 cycles inside the block are two from the
pick to the port, one in the credit pin register and one in the registered
can-send flag. With 8 credits the block sends one group per cycle for any round
trip up to 8 cycles, which allows rename up to 4 cycles. Rename's input queue is 8
deep, so it can never overflow.

Instruction buffer
~~~~~~~~~~~~~~~~~~

A fetch group holds its entry from its transfer until the former passes its last
slot, which is at least 5 cycles. With the registered ``fetch_ready``, about 6
entries would keep dispatch busy at one fetch group per cycle. The depth of 64 is
the macro's, and it lets fetch run up to 512 instructions ahead while rename
stalls. The GCT's 64 entries match the entry field of the 7-bit tag.

Cells and decode lanes
~~~~~~~~~~~~~~~~~~~~~~

``DECODE_LANES`` is the sizing parameter, planned at 8 with 6 to 8 accepted. It is
set after the first synthesis to the value whose placed count comes nearest 50,000.
Each lane is about 3,125 cells.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Lanes
     - Logic (cells)
     - Placed, with 6,000 to 8,000 added
   * - 8
     - 47,500
     - 53,500 to 55,500
   * - 7
     - 44,400
     - 50,400 to 52,400
   * - 6
     - 41,250
     - 47,250 to 49,250

On these estimates 7 lanes comes nearest. Every part of the design works at 6, 7
and 8 lanes. The count is reported by stage (synthesis, floorplan, tree, hold
repair, route) against the table in `Units`_.

Measured at 8 lanes, the logic is 28,954 cells after synthesis (``make synth``,
commit 4521962 and after), about 35,300 placed after routing on the earlier
outline (run third_full_pass; the run record *Cell count by stage* has the
count by stage) and 36,204 on the final outline (release 1.0). The estimate was high mainly in the decode lanes. They were
sized as full decoders at 3,125 cells each, but the predecode bits already give
the class and the cracking marks, and most operation fields are bit selects of
the instruction word, so a lane synthesizes to about 614 cells (4,914 for eight
in ``make cells-by-unit``, a synthesis that keeps the hierarchy and builds for
area only to count).

The logic came out far below the estimate, so 8 lanes is nearest 50,000, and it
also keeps throughput on code with taken branches. The table gives operations
and groups per 1,000 cycles from ``make lane-count`` at commit 19692c0, over the
windows of seeds 1, 2 and 3 together. It covers the sustained workload
(``+test=workload``, 4,000 cycles) and cracked code (``+test=cracked``, 20,000
cycles), in which half of the instructions are load or store with update and
each taken branch leaves invalid slots up to the next fetch group's target.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Lanes
     - Workload operations
     - Workload groups
     - Cracked operations
     - Cracked groups
     - Cracked operations per group
   * - 8
     - 5,000
     - 1,000
     - 3,811
     - 946
     - 4.03
   * - 7
     - 5,000
     - 1,000
     - 3,749
     - 928
     - 4.04
   * - 6
     - 5,000
     - 1,000
     - 3,633
     - 904
     - 4.02

The workload sends a full group every cycle at every count, cracked
instructions included, because a run without invalid slots never needs more
than five candidates. On the cracked code 6 lanes send 4.7% fewer operations
than 8 and 7 lanes 1.6% fewer. The groups hold about 4 operations at every
count, because the rules keep a cracked pair whole and count its second
operation as fixed-point, so fewer lanes cost whole groups rather than fill.
The runs and what they leave out are recorded in *Decode lane count and
throughput*.

Crossbar width
--------------

The plan gave slot j the operations of candidates 0 to j only. Invalid slots are
taken into a run as candidates, so an operation can come from a candidate above
its slot number, and the former would then select an operation that the
crossbar cannot reach. We widened each slot's select to both operations of every
considered candidate (section "Group-rule loop" above). This changed the
architecture after the review, so it was reviewed again in the same way and is
listed as finding R15 in *Banting-disp design review*.

Serialize control (release 1.1)
-------------------------------

Release 1.1 adds one bring-up control, ``serialize``, bit 0 of ring register 1
(*Banting-disp interface*, Serialize control). With it set, the group former
closes every group after one instruction. Release 1.1 is made as an ECO on the
routed layout of release 1.0.1, so the change is kept to one flop, the ring
station's address decode and read data, and one term in the group-rule loop.

The register is ``u_ring.serialize_q`` on the core side of the ring station. It
is clocked by the core side's gated clock (``u_cg_ringcore``), which is open
during every ring access and during a core reset. It is reset by the core
domain's synchronized reset alone, not by the core side's reset, which also
follows the ring reset and its three-cycle hold. So a core reset clears it and a
ring reset keeps it. The core side writes it in the cycle after it takes the
command (``CORE_TAKEN``), the same cycle in which it raises the acknowledge, and
only when the command is still valid. The ring side's address decode now lets a
read of register 1 and a write of register 1 through. The core side answers a
write with zero data, and a read of register 1 with the bit in data bit 0.

The register's output enters the loop as one more closing flag. A valid
instruction that is not microcoded closes its group when ``serialize`` is 1, so
every later candidate is cut from the run. The flag joins ``closing[c]``, which
feeds only the OR prefix ``closed_before``, and not ``ending[c]``, so the
record's group-end bit is unchanged. Written per candidate c, the run bit
becomes::

   in_run[c] & !(serialize & (non-micro valid candidate before c))

The prefix OR of the non-micro valid flags comes from the rotated rule bits
(step 1 of the loop), in parallel with the prefix counts, so it is ready well
before the run bits. The candidate 0 run bit, the run's "holds an operation"
flag and the pick are unchanged, because the first valid candidate always stays
in the run. The sequencer's groups do not pass through the run, so a routine is
formed as before.

The new value reaches the loop one clock after the core side writes it. The
response's header leaves the ring at the fourth ``ring_clk`` edge after the
acknowledge at the earliest (two for the acknowledge's synchronizer, one for
the pending response and one for the output register), which is at least 27
``clk`` cycles in functional mode. A group picked by the loop is on the rename
port two cycles after the pick. Every group on the rename port after the header
has therefore been formed with the new value, which is what the interface
states.

The ECO
~~~~~~~

Release 1.1 is the routed layout of release 1.0.1 with a gate-level patch. A
fresh synthesis of the changed RTL would rebuild the whole loop, about 1,800
cells of the group former, so only what the change needs is added, and every
start cell stays where it is:

- The new flop, a scan flop among the ring station's core-side flops, on their
  clock leaf net (``u_cg_ringcore``'s branch), so that its clock arrives with
  theirs. Its output is a register path with most of a cycle to reach the
  loop's gates.
- On the ring side, an AND of the register 1 address into the bad-address
  decode. On the core side, the write enable, the next-state logic of the flop
  and a mask on the response data.
- In the loop, the term above. The synthesized loop holds no net for
  ``closing[c]`` or ``closed_before[c]`` alone, but it does hold nets for each
  candidate's ``fits[c]`` and ``in_run[c]`` and for its non-micro valid flag.
  These are found by simulating the routed netlist with random register
  values and comparing each net with the loop's function. Each such net gets
  one gate, AND with the inverse of the term (OR for an inverted copy), in
  SLVT and sized to its load. The gates between two patched nets keep reading
  the unpatched value, so the loop's chains do not gather a gate at every
  stage.

The patch is proved equal to the synthesis of the changed RTL, register by
register, by sign-off's equivalence item. The loop's worst path, from
``u_former.oldest_q`` to ``u_ibuf_ctrl.rows_used_q``, now passes four of the new
gates, and the setup slack at SS falls from +33.9 to +15.5 ps (the *Serialize
ECO* run record gives the figures of the recorded run).

The new flop is stitched by hand into the core scan chain of its nearest
neighbour on the same clock net, ahead of that neighbour, so one chain grows by
one flop and its output inversion flips. The ECO writes the new chain list.
Behind a closed gate the flop costs no dynamic power when the block is idle.

Single-store control (release 1.3.1)
------------------------------------

Release 1.3.1 adds a second bring-up control, ``single_store``, bit 1 of ring
register 1 (*Banting-disp interface*, Single-store control). With it set, a
group that the former forms from the buffer holds at most one store operation.
The release is made on the routed layout of release 1.3, the tape-out base, in
the metal layers alone: the change uses only cells of the spare fabric, and
every cell keeps its place, so only metal and via masks are made again.

The register is ``u_ring.single_store_q``, beside ``u_ring.serialize_q`` on the
core side of the ring station, with the same clock, reset and write enable. A
write takes bits 0 and 1 of the write data together, and a read of register 1
returns the register in data bit 1. The store limit of the loop becomes::

   stores_before[c] + store[c] <= (single_store ? 1 : 2)

The control does not reach the microcode sequencer. A routine's groups are
formed by the sequencer, which sends two accesses per group whatever the
control holds, because its group shape is fixed by the routine and never
passes through the former's rules. A master that must see one store per cycle
during a store multiple has no help from this control. With both controls at
1, ``serialize`` decides, since a group of one instruction holds at most one
store operation anyway.

The run with the control at 1 is the old run cut before the first store that
follows another store. Written per candidate c, the run bit becomes::

   in_run[c] & !(single_store & store[c] & (a store among candidates 0 to c-1))

Only the first such candidate matters, because the run is a prefix. A cracked
store with update has one store operation, so it counts once, and candidate 0
is never cut, so the former cannot stall.

The ECO
~~~~~~~

A synthesis of the changed RTL rebuilds the loop, so the patch is made from the
routed netlist of release 1.3, as for release 1.1, but only from spares. We
simulate the netlist with random register values, many stores and invalid
slots, and compare every net with the loop's function. For each candidate c
from 1 to 7 we then try each inverter, NAND2 and NOR2 output of the loop: a
net takes the cut when forcing it low (or high) where candidate c's store
follows an earlier store gives every register the changed RTL's next state on
every case in which c is the first store to go. Of the nets that take the cut,
the one with the latest required time at SS is chosen, less a cost for each
load and for each gate that its form adds. A net with wires on M7 or V6 is
left out, because those layers are frozen.

The cut replaces the net's driver by a spare of the combined function, and
the old driver stays with its output open, so no stage is added on any loop
path:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Driver of the cut net
     - Spare in its place
   * - Inverter, forced low
     - AOI21 of the inverter's input, candidate c's store flag and H(c)
   * - NAND2, forced low
     - AOI21 of the two inputs and T(c) = H(c) with c's store
   * - Inverter, forced high
     - NAND2 of the inverter's input and the inverse of T(c)
   * - NOR2, forced high
     - OAI21 of the two inputs and the inverse of T(c)

H(c) is the control and any store among candidates 0 to c-1. The synthesized
count of two stores comes from a serial adder chain, up to 150 ps after the
store flags, so H(c) is made from the store flags with a balanced tree of
NOR2 and NAND2 gates, and the control's inverse, which is static, joins at the
last gate. The store flags arrive at SS between 599 and 741 ps, and the cuts
must settle by 741 to 1,011 ps.

On the ring station's side, the register's next state is an AOI21 of a NAND2
of the write enable and write data bit 1, a NAND2 of the write enable's
inverse and the register, and the core reset's inverse. Read data bit 1 gains
the register through an AOI21 and an inverter in front of its flop. The
register's inverse runs about 100 um to the former through two spare BUFx2
cells of a grid and a fill cluster.

The register is the spare flop nearest to ``u_ring.serialize_q`` among those
that hang on ``u_cg_ringcore``'s branch (one of a pin channel's cluster), so
its clock needs no new wire. It is stitched in metal into the core chain of its nearest
neighbour on the same clock net, ahead of that neighbour, and keeps its spare
name, which sign-off's equivalence matches to ``u_ring.single_store_q``.

Spares are chosen by kind and place: each cut takes the spare of its kind
nearest to the cell it replaces, the former's SLVT spares first within 6 um,
and every other gate moves, a few rounds over, to the free spare nearest to
the mean place of its inputs and loads. A missing kind can be made from
another spare with inputs joined (a NOR2 from an AOI21, a NAND2 from an OAI21,
an inverter from a NAND2 or NOR2). The patch is checked by simulation against
the synthesis of the changed RTL, register by register, before the layout is
touched, and sign-off's equivalence item proves it.

Routing touches only the changed nets. In a scratch session from the edited
DEF every other net becomes special wiring, so that the router cannot move
it, the changed nets are routed on M2 to M6, and their wiring is spliced into
the edited DEF, whose every other net keeps release 1.3's wiring line for line.
The *Single-store ECO* run record gives the figures.

1 GHz speed grade (release 1.4)
-------------------------------

The performance chip uses the standard chip's floorplan with the core clock at
1 GHz. Release 1.4 is the block for it: release 1.3.1's function, with both
controls of ring register 1, synthesized and laid out again at 1.000 ns on
release 1.3's floorplan, pins and spare fabric. It is a drop-in for release
1.0.1's abstract, so the outline, the pins, their order and the supply pins
stay as they are, and the chip's top-level routing does not change.

Budgets
~~~~~~~

The neighbours' share of each port path stays the block's in picoseconds,
because their launch and the chip's wires take the same time at either clock.
The whole cut of 111 ps therefore falls inside the block.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port group
     - Outside (ps)
     - Inside at 900 MHz (ps)
     - Inside at 1 GHz (ps)
   * - ``fetch_*``
     - 500
     - 611
     - 500
   * - ``finish_*``, ``flush_*``
     - 555
     - 556
     - 445
   * - ``rename_*``
     - 445
     - 666
     - 555
   * - ``commit_*``
     - 500
     - 611
     - 500

Every other limit is the block's: uncertainty, OCV, corners, the ring clock,
scan shift, IR drop of 3% per rail, SLVT share, idle power, latency, throughput
and the outline. The macro power scales with the clock, to 2.23 mW for each
1R1W macro and 3.34 mW for each microcode macro. The grade's own constraint
files (``constraints/func_1ghz.sdc``, ``layout_1ghz.sdc`` and
``timing_model_1ghz.sdc``) set the period and source the block's
``constraints/banting_disp.sdc``, and every step of the grade reads them.

Where it started
~~~~~~~~~~~~~~~~

Trial 0 is release 1.3.1's RTL synthesized at 1.000 ns with the base's flow and
grid and no other change, taken through placement and the clock tree. Its
failing endpoints at SS, by the placement's wire estimate, decided the RTL
work.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Class
     - Endpoints
     - Worst (ps)
     - Worst path
   * - Group-rule loop
     - 2
     - -25.8
     - ``u_former.oldest_q[0]`` to ``u_ibuf_ctrl.rows_used_q[2]``
   * - Flush compare
     - 14
     - -15.4
     - ``flush_tag[1]`` to ``u_gct.valid_q[14]``
   * - ``flush_valid`` fan-out
     - 3
     - -31.3
     - ``flush_valid`` to ``u_gct.entry_free``
   * - Macro read, port, clock gate enable, other
     - 0
     -
     -

Synthesis at the shorter clock built faster logic than the 900 MHz netlist
has, so the start was far better than the records' estimate, which took the
900 MHz layout's slack less 111 ps (the loop at -41 to -49 ps, the flush
compare at -69 ps). The cell area was 4,805 um2 at global placement,
52.3% of the floorplan check's band of 51 to 53%.

RTL changes
~~~~~~~~~~~

The changes are a patch (``grade/rtl.patch``) on a copy of the RTL after both
ECO patches, so ``rtl/`` and the released builds stay as they are. Every
change computes the same next state of the same registers from the same
inputs. No register is added or removed and nothing is registered at another
edge, so every port shows release 1.3.1's values in every cycle, the latency
stays 6 and the loop still closes in one cycle. Terms of ``serialize`` and
``single_store`` stay in the loop's cycle. The work follows one rule: where a
late signal (a port input or the loop's result) picks among outcomes, the
outcomes are worked out from the registers ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Change
   * - Completion table
     - The flush range comes from compares of the 7-bit ``flush_tag`` with the
       registered head and tail, wrap bits included: a tag in the window
       (head, tail] keeps the groups before it, any other discards them all.
       The tail after a kept flush is the tag itself. The free flag after a
       flush is low only for the tail of a full table whose oldest group does
       not commit. The entries kept are those from the head up to the tag's
       entry, circularly, or all of them for the tail of a full table. The
       activity term of the pointers reduces to ``alloc`` against
       ``head_done`` while head and tail are equal, since otherwise the table
       is busy anyway.
   * - Group former
     - The head's next value is a late select among its rotations by each run
       length, and whether the run leaves row A is read from the run flag at
       the last candidate of row A, which the one-hot head names.
   * - Buffer control
     - The occupancy, the rows in use and the ready flag are worked out with
       and without a released row, and ``row_release`` picks. The ready flag
       compares the occupancy register alone, and ``keep``, which follows the
       fetch port, picks the compare. The activity term comes from
       ``accept`` and ``row_release``.
   * - Rename port
     - The credit count and ``can_send`` are worked out for a flush, a pick
       and neither, and the two late signals pick.

The lockstep run compares release 1.3.1's RTL and the grade's cycle for cycle
at every port, on the stimulus of every bench run and on random traffic with
full-table flushes at the head and at the tail, with assertions that each
restructured term equals release 1.3.1's expression of the same registers.
The cell area after the changes is given in the run record *1 GHz speed
grade*, against the same band.

Layout
~~~~~~

The grade keeps release 1.3's floorplan, settings and spare fabric, with these
differences. M6 keeps release 1.3's 2.176 um pitch over the microcode row,
where it is the only horizontal layer above the macros, and closes in to
1.92 um (0.28 of the layer for each net) north and south of it, because the
grade's 11% more current crosses M6 from the edges and the kit's widest M6
strap is 0.544 um. The closer straps change the free tracks at the east and
west edges, so the pins are not placed by the block's pin script but copied
from release 1.0.1's floorplan DEF. The former's clusters (and the flush
compare's) hold four NOR2 and two AOI21 each, twice release 1.3's, since the
first metal-only change found those kinds short there, and they stand at the
drivers of the store and run flags, which ``grade/flag_nets.py`` finds in the
netlist by simulation against the former's model. Every flag then has a
former AOI21 and NOR2 within 6 um. The fill works to 12.5 um at global
placement instead of 13 um, and the clusters keep clear of the gcells where
the grade's first trials overflowed.

Early finish reports (releases 1.3.2 and 1.4.1)
-----------------------------------------------

A back end can only report a group that it has seen on the rename port, so the
completion table must ignore a report that arrives before that cycle (*Banting-disp
interface*, Completion table). Releases 1.0 to 1.4 took a report that arrived in
the dispatch cycle, the cycle before the group is on the port: it was
registered then and applied at the end of the port cycle, when the entry's
valid bit was already set. Such a report marks the new group, which then
commits unreported. An entry is given out again in its commit port cycle, so a
report repeated for the entry's previous group can arrive in that dispatch
cycle. A report in the dispatch cycle also lets the group commit two cycles
after its port cycle, and that commit uses the read-ahead made at the edge
that writes the record, which returns the old word.

Releases 1.3.2 and 1.4.1 drop the report where it is applied. The record write
registers beside the memories (``write_q``, ``write_tag_q``) hold the entry
that was dispatched in the last cycle, so a registered report is applied only
when it does not name that entry::

   taken[r] = finish_valid_q[r] & !(write_q & finish_tag_q[r] == write_tag_q)

All three terms are registers, and the change adds no flop and no stage. It is
a patch on release 1.3.1's RTL (``eco/early_report/rtl.patch``) and applies
unchanged after the grade's timing patch. The port behaviour is that of the
interface at every lane count.

The ECO
~~~~~~~

Both releases are ECOs on the routed layouts of releases 1.3.1 and 1.4, with
new cells. Each report's tag is compared with the write tag by six XOR2s,
two NOR3s join them, and an AO31 of the two NOR3s, the write flag and the
report register's inverted output drives that output's old loads. Each write
tag bit reaches its eight XOR2s through a BUFx4, so the patch is 79 cells:
48 XOR2, 16 NOR3, 8 AO31, 6 BUFx4 and an inverter of ``write_q``. The new
cells are placed at the mean of the cells on their nets and legalized with
every other cell locked, and only the nets whose pins changed are routed
again. The scan chains, the clock tree and every placed cell stay as they are.

A patch from the spare fabric was tried first, and it failed on timing. The
48 compares need 48 XOR2s, or NOR2 and AOI21 pairs, and the clusters hold one
XOR2 each, so the compares spread up to 60 um from the report registers and
each write tag bit carried up to 143 fF. The estimate from the placement gave
-306 ps of setup at SS at 900 MHz and -215 ps at 1 GHz. The new cells keep
+329 ps and +207 ps on the paths through them (our own timing of the routed
layouts), and so the change touches the base layers too.

Verification
------------

The self-checking top-level testbench is written from this document and from
*Banting-disp interface* by an engineer other than the RTL's author, and checks
the block against a reference model of the interface. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``+test=workload``
     - Sustained workload, including one branch per group. Prints
       ``FIGURE ops_per_kcycle`` over exactly 4,000 cycles and gives the activity
       for power
   * - ``+test=latency``
     - Latency from an empty buffer, printing ``FIGURE latency_cycles``
   * - ``+test=rules``
     - Group rules, branches at every prefix, full fetch groups
   * - ``+test=flush``
     - Flushes at every stage and at the commit boundary
   * - ``+test=credits``
     - Withheld and single credits
   * - ``+test=full``
     - Full buffer and full completion table
   * - ``+test=idle``
     - First fetch and first ring frame after full idle
   * - ``+test=resets``
     - Each reset alone, in mid-traffic and in every handshake phase, with an
       access in the first cycle after it ends
   * - ``+test=ucode``
     - Microcode load over the ring and every routine against the model
   * - ``+test=ring``
     - Frames, pass-through, status and error responses. In the testbench of
       release 1.1 it also runs the serialize phases: the register map, set and
       clear in traffic, writes against flushes, routines, core and ring
       resets, and accesses in the first cycle after each reset

For release 1.1 two more runs stand outside the design file, ``+test=serialize``
(the serialize phases alone) and ``+test=workload +serialize`` (the workload with
the control at 1, which gives 1,116 operations per 1,000 cycles, one instruction
per group). The workload's figure must reach 5,000 operations per 1,000 cycles, which is one
full group in every cycle of the window, and the latency figure must be at most
10. Which run covers each finding of the plan's review is listed in *Banting-disp
design review*. The workload and rules runs are repeated on the RTL built with
``DECODE_LANES`` = 6 and 7.

The testbench of release 1.3.1 (``eco/single_store/tb.patch``, after release
1.1's) holds both bits of register 1 in the model and writes bit 1 as the
model holds it in every write, with noise in bits 63:2 only, because release
1.1's testbench wrote noise in bit 1. Its ``+test=single_store`` run, also part
of the ring run, covers the register map with both bits, store-heavy traffic
with the control set and cleared (every group from the buffer checked against
the limit of one store), a write of bit 0 alone after bit 1 was set, both bits
at 1, store multiple and string store routines with the control at 1 (their
groups still carry two accesses), writes against flushes and running routines,
and a core reset and a ring reset alone in traffic with the control set, with
accesses in the first cycle after each. ``+test=workload +single_store`` gives
4,593 operations per 1,000 cycles, which is recorded and not bound. The workload
with both controls at 0 must still reach 5,000. The four-state run of the final
netlist reads register 1 after the reset and at the end.

The testbench of releases 1.3.2 and 1.4.1 (``eco/early_report/tb.patch``, after
release 1.3.1's) adds ``+test=early_finish``, which the commit run also runs,
since the design file holds at most twelve runs. It reports a lone group from
an empty block, and tag 64 after the full table's oldest group has committed,
once in the group's rename port cycle and once in the cycle before, and checks
that the first report is taken and the second ignored, with the group's own
record on the commit port. The cycles are measured by the first pass, so the
test does not rest on the latency. It fails on release 1.3.1's RTL at 8 and 6
lanes. ``make early-report-record-check`` runs every run again with a check
bound into the completion table: every commit uses the read of its own entry,
made after the cycle of that entry's record write. Its case runs the new test
on release 1.3.1's RTL, where the check fails.

The sign-off command judges the testbench on the RTL and netlists, equivalence,
crossings, timing, layout, IR drop and DRC. Our own scripts cover what it does not
measure:

- a scan shift simulation through every chain in ``shift`` mode
- a short four-state simulation from all X through reset, in which no control
  output (``fetch_ready``, ``rename_valid``, ``commit_valid``,
  ``ring_out_valid``) is unknown after reset, on the RTL and on the final
  netlist with the kit's cell models (``make check-xcheck``)
- idle power against full-load power
- the Vt mix
- utilization and outline, with the starting utilization taken at global
  placement and the halos judged on the final layout
- pin sides
- clock insertion delay at the port registers, and the macro clocks' lead over
  their driving registers
- the root clock gates' edges against the counts of `Stop and wake counts`_,
  on the RTL and on the synthesized and final netlists (``make
  check-gate-enables``)

Every one of these runs on the final layout of each build, with that build's
own RTL, synthesis and netlists. Release 1.0.1 is also checked at global
placement, and release 1.1 keeps its floorplan.

In a build with spare cells, the checks read the spare map (``SPARE_MAP``)
and count its instances apart. The spare flops stand in no chain, so the scan
shift and the floorplan check set them aside, while any other register outside
the chains still fails. The idle power figure keeps the spares' power, since a
spare flop on a running clock still draws clock power, and gives it apart.

Status
------

The figures in this document are the plan's estimates, and the measured ones
are in ``runs/`` and the README, each with the run that made it. The design is
not signed off.

RTL freeze is declared at commit 9b86a4b (the RTL of the first full sign-off
pass with the reset synchronizer's bypass corrected). The testbench passes on it
with its mutants, and coverage runs with every landing. From here an RTL change
needs a reason from a report, a review or a failing test, named in its commit
and in ``runs/``. The outline is fixed as a goal at this freeze: 52%
starting utilization at about 1.6:1, which the specification's locked limits
give as a die of at most 21,400 um2 at an aspect of 1.5 to 1.7. The layout of
the earlier 190.08 x 119.88 um core is described in ``runs/review_cases.rst``,
and the present 178.20 x 111.78 um core in `Floorplan and power grid`_.

Since the freeze the RTL has changed for three review cases (*Banting-disp
design review*, R20 to R22): the tags carry the completion table's wrap bit,
``reset_sync`` has two plain flops after its pulse catcher, and the completion
table compares the entries a flush keeps from its head pointer alone, because
the wider tag had left the ``flush_tag`` path with 1.9 ps of setup slack. The
record of these changes is ``runs/review_cases.rst``. Releases 1.1 to 1.4 changed it
as patches on copies, for the two controls and the 1 GHz grade, and releases
1.3.2 and 1.4.1 for the early finish reports that a failing test showed
(``runs/early_report.rst``).
