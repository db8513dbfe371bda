Banting-disp integration notes
==============================

Banting-disp is placed once in each of the chip's 32 cores, between fetch on its
north side, rename on its south side and the back end on its east side, with the
register ring on its west side. It is a flat hard block of 190 x 120 um on ASAP7
with M8 and M9 removed, clocked by ``clk`` at 1.111 ns and ``ring_clk`` at 10 ns.
These notes give what the chip needs to place, connect and time it. The behaviour
at every port is specified in *Banting-disp interface*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 12 9 45 7 7 20

   * - Interface
     - Edge
     - Ports
     - Dir
     - Width
     - Budget outside (func)
   * - Fetch
     - north
     - ``fetch_valid``, ``fetch_addr[63:0]``, ``fetch_slot_valid[7:0]``,
       ``fetch_instr[255:0]``, ``fetch_predecode[63:0]``
     - in
     - 393
     - 500 ps
   * -
     - north
     - ``fetch_ready``
     - out
     - 1
     - 500 ps
   * - Rename
     - south
     - ``rename_valid``, ``rename_tag[6:0]``, ``rename_slot_valid[4:0]``,
       ``rename_op[499:0]``
     - out
     - 513
     - 445 ps
   * -
     - south
     - ``rename_credit``
     - in
     - 1
     - 445 ps
   * - Finish
     - east
     - ``finish_valid[7:0]``, ``finish_tag[47:0]``, ``finish_slot[23:0]``
     - in
     - 80
     - 555 ps
   * - Flush
     - east
     - ``flush_valid``, ``flush_tag[6:0]``
     - in
     - 8
     - 555 ps
   * - Commit
     - east
     - ``commit_valid``, ``commit_tag[6:0]``, ``commit_record[255:0]``
     - out
     - 264
     - 500 ps
   * - Ring
     - west
     - ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_station_id[4:0]``
     - in
     - 22
     - 40% of ``ring_clk``
   * -
     - west
     - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - 17
     - 40% of ``ring_clk``
   * - Clocks and resets
     - west
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     - 4
     - none
   * - Scan
     - west
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``
     - in
     - 18
     - 40% of the clock
   * -
     - west
     - ``scan_out[15:0]``
     - out
     - 16
     - 40% of the clock
   * - Supply
     - east, west
     - ``VDD``, ``VSS``
     - M7
     -
     -

The budget is the part of the cycle that belongs to the chip. For an input it is
the latest arrival after the clock edge, and for an output it is the time that the
receiver needs before the next edge. Both count from the mean clock arrival at the
block's registers. The block is timed with every input driven by a
BUFx4_ASAP7_75t_L and every output loaded with 10 fF. Every port has a buffer at
its pin. Ring ports and ``scan_in[15]`` and ``scan_out[15]`` belong to
``ring_clk``, and every other port belongs to ``clk``. In shift mode every port
takes 40% of the 10 ns period.

Pin order
~~~~~~~~~

The pins of each bus follow its bit order along its edge. The abstract's pin list
gives the exact order and position of every pin, and the chip's channels to fetch,
rename and the back end should be laid out in the same order to avoid crossings.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous to each other, and the chip may derive
them from any sources. Each is used at its pin and has its own tree inside the
block. The block's insertion delay is given in its timing model, and the chip's
clock to the neighbouring blocks must be balanced against it, because every port
budget counts from the mean arrival inside the block.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring side. Both are active
low and may be asserted at any time, asynchronously, for any length. Inside the
block each is caught at once and then passes two plain registers, so it reaches
the flops on the third clock edge after it falls and leaves them on the fifth
after it rises. The flops reset synchronously, so the clock of a domain must run
while its reset is asserted and released, and ``fetch_ready`` rises at the fifth
``clk`` edge after the release at the latest. The microcode store has no reset.

A core reset drops every group in flight, returns the credit count to 8 and
restarts tags at 0. Rename's credit state and input queue and the back end's view
of the groups in flight must therefore be reset by the same ``rst_n``. A credit or
finish report for a group sent before the reset must never arrive after it.

A ring reset drops the frame in progress, and the station counts beats again from
the first valid beat after release. ``ring_rst_n`` must therefore be released only
while the ring is quiet between frames, so the count starts on a header. Requests
for the core while it is in reset are answered with status 1. A write answered
that way may have been done, so the ring master reads it back.

Scan
~~~~

In functional mode ``scan_en`` and ``scan_mode`` must be tied to 0. In shift mode
both are 1, both clocks run at 100 MHz, the reset pins reach the registers
directly and every clock gate is open. There are 16 chains of fewer than 500
flops each. Chains 0 to 14 are on ``clk`` and chain 15 is on ``ring_clk``. A chain
of odd length inverts its data.

Ring station id and microcode
-----------------------------

``ring_station_id[4:0]`` is a static strap that gives the station its number on
the ring. Each instance on one ring gets a different number, which the ring master
uses in the station field of a request header. The strap is tied to constants at
the chip level and is timed as a ring input.

The microcode store holds the routines of the load and store multiple and string
instructions, and it has no reset. After power-up, lines 0 to 6 must be written
over the ring before any microcoded instruction is fetched. A core reset keeps the
store's contents, so it needs no reload. The ``lswx`` line must mark src_c valid
in its access templates, and the back end must copy src_c to dst for an access
past the XER count (see *Banting-disp interface*, section "Microcode sequencer").

Supply and technology
---------------------

``VDD`` and ``VSS`` are M7 straps on the east and on the west core edge, and these
are the block's supply pins. The chip's rails must meet both nets on both edges,
because the grid inside is sized for current that enters from both sides.

The block is built on ASAP7 with M8, M9, V7 and V8 removed, together with the vias
and via rules that use them. A build script derives this technology from the
installed kit and changes nothing else. Signals and the grid share M1 to M7, and
the GDS has no shape on M8, M9, V7 or V8. The block uses every layer of the stack,
so chip routing goes around it.

IR drop
~~~~~~~

The IR-drop limit is shared between the levels of the hierarchy, since their drops
add. The block's limit of 3% per rail (21 mV of 0.7 V at the typical corner)
covers only the drop inside the block, from its M7 pins to its cells and macros.
The drop in the chip's grid up to those pins comes on top and must fit in the
chip's own share. For sizing that grid, the block draws about 30 mA for its cells
and 51 mA for its 16 macros at 0.7 V. Both figures are plan estimates until the
first IR run.

Idle behaviour
--------------

The block is idle when its buffer is empty, no group is formed or in flight and the
ring is quiet. ``clk`` keeps running then, as in the core's shallow idle state,
and root clock gates stop everything but the gates themselves, their activity
flags, the credit counter and the synchronizers. Standard-cell power when idle is
at most 15% of the power at full load. No wake-up is needed. ``fetch_ready``
stays high while idle, and a fetch group or ring frame that arrives in the first
possible cycle is taken as usual. Bit 15 of ring register 0 shows the idle state.

Flush contract
--------------

A flush is one cycle of ``flush_valid`` with ``flush_tag`` naming the oldest group
to discard, which must be a group sent and not committed, or the tag after the
youngest group sent. The block acts in that same cycle, and from the next cycle no
discarded tag reaches rename. Rename drops the group on its port in the flush
cycle unless ``flush_tag`` is that group's tag plus 1 (mod 128), and still
returns its credit. The
back end sends no finish report for a discarded group after the flush cycle, and
fetch restarts with the instruction after the last group committed or kept, or
at the microcoded instruction itself when that group is a sequencer group without
its last bit. The
full rules are in *Banting-disp interface*, sections "Flush" and "Where requests
meet".

Hand-off views
--------------

``make handoff`` builds the hand-off views from the routed design.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - Final layout with the kit's cells merged in. The kit has no layout for its
       fakeram and fakeregfile macros, so they stay empty cells of their names
   * - LEF
     - Abstract with the outline, pins in the team's pin order, and obstructions
   * - Liberty
     - Timing model of the block for the chip's timing
   * - Netlist
     - Verilog netlist after layout, with scan
   * - SPEF
     - Extracted parasitics
   * - SDC
     - Constraints for ``func`` and for ``shift``

The hand-off also carries the timing and IR reports and the technology-derivation
script. The macros have only typical Liberty views, so every timing figure in the
Liberty model that passes through a macro is an estimate. The block is not signed
off yet, and the views are not released until it is.
