Banting-disp integration notes
==============================

Banting-disp is placed once in each of the chip's 32 cores as a flat hard block.
Fetch is on its north edge, rename on its south edge, the back end (finish,
flush and commit) on its east edge, and the register ring, clocks, resets and
scan on its west edge. It is built on ASAP7 with M8 and M9 removed, uses M1 to
M7, and is clocked by ``clk`` at 1.111 ns and ``ring_clk`` at 10 ns. These notes
give what the chip needs to place, supply, time and test the block. The behaviour
at every port is specified in *Banting-disp interface*.

Every figure below names the run that made it. Run r14 is the final layout,
the one that ``make`` builds from commit 583a183 (final DEF sha256
``209ca675d5a9``), with sign-off from ``make signoff`` and the views from
``make handoff`` on it. The views carry the label of the checkout that wrote them
(``930d609-modified``) in their headers, and the IR reports name the DEF. The
outline and the macro arrangement are described in *Banting-disp floorplan*, and
the hand-off views are the reference for every figure of the layout.

Hand-off views
--------------

``make handoff`` writes every view of release 1.0.1 into ``build/handoff``,
then the same views of release 1.1 (the serialize ECO) into
``build/handoff_serialize``, and those of release 1.2 (the compact derivative)
into ``build/handoff_compact``. Release 1.1 has the same ports, pins, pin
order, outline and start-cell placement, so its abstract differs from release
1.0.1's only in its header, and its timing views, netlist, SPEF and GDS are its
own. Release 1.2 has the same ports, port sides and pin order along each edge
on a smaller outline, so every one of its views is its own (see `The compact
derivative`_). The figures below are those of release 1.0.1. Release 1.1's and
1.2's are in the README.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``banting_disp.gds``
     - Final layout merged with the kit's cell layouts. The kit has no layout for
       its fakeram and fakeregfile macros, so they stay empty cells of their
       names, to be replaced by the memory compiler's layouts
   * - ``banting_disp.lef``
     - Abstract: outline, pins in the team's pin order, supply pins, and
       obstructions over the whole block on M1 to M7
   * - ``banting_disp.v``
     - Netlist after layout, with the scan chains and without tap and fill cells
   * - ``banting_disp_sim.f``
     - File list for simulating that netlist: the kit's cell models renamed for
       the L and SL cells (``cells/``), our macro models (``models/``) and the
       netlist
   * - ``banting_disp_func_slow.lib``, ``_func_fast.lib``, ``_shift_slow.lib``,
       ``_shift_fast.lib``
     - Timing models of the block, one for each mode and corner
   * - ``banting_disp_slow.spef``, ``banting_disp_fast.spef``
     - Extracted parasitics of the routed block
   * - ``banting_disp_func_slow.sdc`` and the three others of each mode and corner
     - The block's constraints with every budget given as a plain number
   * - ``scan_chains.tsv``
     - Every scan flop with its chain, position and clock
   * - ``reports/timing_MODE_CORNER.rpt``
     - Setup and hold of each mode and corner, with the worst endpoints of each
       path group and the worst path in full
   * - ``reports/ir_VDD.rpt``, ``reports/ir_VSS.rpt``
     - Static IR drop of each rail, from sign-off, with the worst drop and its
       place
   * - ``derive_tech.tcl``
     - The script that derives the M1 to M7 technology from the installed kit
       (``tclsh derive_tech.tcl KIT_DIR OUT_DIR``)
   * - ``contents.tsv``
     - Every file with its size

Corners
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Corner
     - Cells
     - Used for
   * - slow
     - SS, 0.63 V, 100 C
     - Setup, and the slow timing model
   * - fast
     - FF, 0.77 V, 0 C
     - Hold, and the fast timing model
   * - typical
     - TT, 0.7 V, 25 C
     - Power and IR drop (sign-off's default)

The macros have only a typical Liberty view. The constraints derate their delays
by 10% instead of 5%, and every figure of a path through a macro is an estimate.

The kit's extraction rules hold one model, so the slow and the fast SPEF are the
same file. Sign-off extracts again in OpenROAD with the same rules and the kit's
via resistances, which gives equal files for its three corners too. In run r14
its nets carried a median 15% less capacitance and 2% more resistance than the
hand-off SPEF (54.6 against 63.6 pF in all). Its worst hold slacks came within
0.2 ps of the hand-off reports, but its worst setup slacks were higher on the
same paths, by 9.5 ps at the slow corner (33.9 against 24.4 ps) and by 3.4 ps at
the fast one. For setup the hand-off reports are therefore the more pessimistic
figures.

Each timing model was written in a session that held only its corner, because
with several corners loaded the fast model takes the slow clock-to-output
delays and hides hold misses at the top. The models are written without the
inputs' driving cell, which the timer would otherwise count into every arc. The
shift models differ from the functional ones in both clock periods (10 ns) and in
``scan_en`` and ``scan_mode`` held at 1, which opens every clock gate and takes
the reset pins straight to the flops. ``scan_en`` and ``scan_mode`` have no arc
in either model, since each mode holds them constant, and the resets have setup
arcs only, because their removal is left to the synchronizers.

The project's constraints count every port budget from the mean clock arrival at
the block's registers, through a helper of the sign-off installation that picks
a register near the mean as reference pin. The hand-off constraints carry plain
numbers instead. Each input delay is the budget plus the registers' mean late
arrival (setup) or mean early arrival (hold), and each output delay is the
budget less the mean early arrival (setup) or the mean late arrival (hold), as
the timer takes a reference pin's latency. The arrivals differ by corner, so
there is a file for each mode and corner. They read in plain OpenSTA with the
netlist and SPEF above, in ps and fF. Because the mean stands in for one
register's latency, their worst slacks in func differ from the reports, by up to
1.3 ps in run r14. In shift, plain OpenSTA drops the data-pin checks of scan
flops whose ``SE`` is held at 1, which the layout tool and sign-off keep, so it
reads more hold slack there (run record *Hand-off views*).

Pins
----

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
     - 40% of ``clk`` for the resets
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

Pin order and edges
~~~~~~~~~~~~~~~~~~~

The team's pin order is the port order of the top module (``rtl/banting_disp.sv``),
with each bus from bit 0 up, followed by ``VDD`` and ``VSS``. The abstract lists
its pins in that order, from ``clk``, ``ring_clk``, ``rst_n`` and ``ring_rst_n``
through the fetch, rename, back-end, ring and scan ports.

In run r14 the die is 182.52 x 116.10 um and the core 178.20 x 111.78 um, 2.16 um
in from every edge. Each edge takes its ports in a fixed order from its west end
(north and south edges) or its south end (east and west edges), with every bus in
bit order, spread evenly over the free tracks of its span. Positions are pin
centres in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 10 50 30 10

   * - Edge
     - Order
     - Span (um)
     - Pins
   * - North
     - ``fetch_instr`` and ``fetch_predecode`` of slots 0 to 3, slot by slot
       (32 instruction bits, then 8 predecode bits), then ``fetch_valid``,
       ``fetch_ready``, ``fetch_addr``, ``fetch_slot_valid``, then slots 4 to 7
     - x 4.3 to 177.8, the whole edge
     - 394
   * - South
     - ``rename_valid``, ``rename_tag``, ``rename_slot_valid``, ``rename_op``,
       ``rename_credit``
     - x 46.8 to 122.5, from the middle of the microcode store to 2 um short
       of the completion table
     - 514
   * - East
     - ``finish_valid``, ``finish_tag``, ``finish_slot``, ``flush_valid``,
       ``flush_tag``, ``commit_valid``, ``commit_tag``, ``commit_record``
     - y 36.2 to 83.9, between the completion table and the east buffer group
     - 352
   * - West
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, the ring ports,
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - y 3.3 to 31.7, under the microcode store
     - 77

On the north edge the fetch group's own bits (``fetch_valid`` to
``fetch_slot_valid``) stand between the two buffer groups, at x 75.1 to 107.3 um,
with slots 0 to 3 west of them and slots 4 to 7 east. Signal pins are 0.2 um deep
at the die edge, on M5 and M7 on the north and south edges and on M4 and M6 on the
east and west edges. The chip's channels to fetch, rename and the back end should
keep the same order to avoid crossings.

Budgets and loads
~~~~~~~~~~~~~~~~~

The budget is the part of the cycle that belongs to the chip. For an input it is
the latest arrival after the clock edge, and for an output it is the time that
the receiver needs before the next edge. Both count from the mean clock arrival at
the block's registers (see `Clocks`_). Every port is timed with its input driven
by a BUFx4_ASAP7_75t_L and its output loaded with 10 fF, and the constraints
and timing reports assume the same. The timing models leave the drive out and
take the chip's own. Each input other than the clocks has one buffer at its pin,
so the chip drives one cell input and a short wire (0.7 to 18.8 fF in the slow
model of run r14). ``clk`` drives the roots of the register tree and of the macro
branch (5.1 fF), and ``ring_clk`` a buffer and a clock gate (6.9 fF). An output
buffer may drive up to 92 fF by its own limit (184 fF on ``scan_out``), but the
budgets hold only for 10 fF. The minimum delays are 0, so an input may change
at the mean clock arrival and an output keeps its value until then.

Ring ports, ``scan_in[15]`` and ``scan_out[15]`` belong to ``ring_clk``, and
every other port to ``clk``. ``scan_en``, ``scan_mode``, ``rst_n`` and
``ring_rst_n`` are timed from ``clk`` at 40% of its period. ``ring_station_id``
is timed as a ring input. In shift mode every port takes 40% of the 10 ns
period. These budgets are the specification's limits for sign-off, and the
constraints and views hold exactly these.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous to each other, and the chip may derive
them from any sources. Each is used at its pin and has its own tree inside the
block. The crossing between them needs at least three rising edges of ``clk`` in
every ``ring_clk`` period (*Banting-disp interface*, section "Resets and modes").
Functional mode gives nine, and scan mode runs both at 100 MHz.

Every port budget counts from the mean arrival of the clock at the block's
registers, so the chip's clock to the neighbouring blocks must be balanced
against that arrival. The timing models give the insertion delay as their clock
tree paths, and the hand-off constraints state the mean arrivals:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Slow, early
     - Slow, late
     - Fast, early
     - Fast, late
   * - ``clk``
     - 237.3 ps
     - 281.8 ps
     - 147.7 ps
     - 174.2 ps
   * - ``ring_clk``
     - 91.3 ps
     - 110.0 ps
     - 53.7 ps
     - 63.7 ps

These are the means in run r14, with the 5% early and late derates, and shift
mode has the same. The macros' clock pins are on a branch of their own and are
not counted in the mean. The registers on the port paths stay close to it: in
run r14 none is more than 7.7 ps (slow) or 13.0 ps (fast) from the mean of
``clk``, and 1 ps from that of ``ring_clk``.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring side. Both are active
low and may be asserted at any time, asynchronously, as a pulse of any width.
Inside the block each is caught at once and then passes two plain registers.
When a reset falls between edges 0 and 1 of a domain's clock, the registers are
reset from edge 3 (edge 4 when the fall is within a register's setup time of edge
1). When it rises between edges 0 and 1, edge 5 is the first at which they are
out of reset. The flops reset synchronously, so the clock of a domain must run
while its reset is asserted and released. Each domain also sees the other
domain's reset, counted on its own clock in the same way.

After a core reset ``fetch_ready`` rises at edge 5 after the release at the
latest, and until it rises the core ports take no transfer. A core reset drops
every group in flight, returns the credit count to 8 and restarts tags at 0.
Rename's credit state and input queue and the back end's view of the groups in
flight must therefore be reset by the same ``rst_n``, and a credit or finish
report for a group sent before the reset must never arrive after it. The
microcode store has no reset and keeps its contents.

A ring reset drops the frame in progress, and the ring side takes beats again
from the fifth rising edge of ``ring_clk`` after ``ring_rst_n`` rises. The beat
count restarts at the first beat taken, so the ring carries no beat from the
release to the fifth edge, and ``ring_rst_n`` must be released only while the
ring is quiet between frames. Requests for the
core while it is in reset are answered with status 1. A write answered that way
may have been done, so the ring master reads it back.

At power-up both clocks must run before the resets are released. A pulse of
any width on each reset is then enough. After the release the chip waits for
``fetch_ready`` and for five ``ring_clk`` edges, and loads the microcode store
over the ring before the first microcoded instruction (see `Ring station id and
microcode`_).

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` must be tied to 0. There are 16
chains, each within one clock domain. In run r14:

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Chains
     - Clock
     - Length
     - Data at ``scan_out``
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk``
     - 359
     - inverted
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 360
     - as shifted in
   * - 15
     - ``ring_clk``
     - 309
     - inverted

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan flops have
only an inverted output, so a chain of odd length inverts its data.
``scan_chains.tsv`` lists every flop with its chain and position, position 0
next to ``scan_in``.

To shift, both ``scan_mode`` and ``scan_en`` are 1, both clocks run at 100 MHz
and every clock gate is open. A chain of length L shows on its ``scan_out`` what
entered its ``scan_in`` L rising edges earlier, so a full load takes 360 edges
(3.6 us). In the capture cycles ``scan_mode`` is 1 and ``scan_en`` 0, and the
block works as in functional mode except that the reset pins reach the registers
directly: a register is reset at every rising edge of its clock at which its
reset input is low. The tester should therefore hold both resets high in shift
and in capture unless it tests them, and change ``scan_en`` and ``scan_mode`` only
while both clocks run at the shift period. The shift models and constraints time
these paths.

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

Supply and IR drop
------------------

``VDD`` and ``VSS`` are the block's only supply pins. Each is a 0.544 um strap on
M7 along the east edge and another along the west edge, within 2 um of the die
edge. ``VDD`` is the outer strap (0.68 to 1.22 um in from the edge) and ``VSS``
the inner one (1.32 to 1.86 um in). M7 is the top layer, so the chip joins them
on M7 itself. The chip's rails
must meet both nets on both edges, because the grid inside is sized for current
that enters from both sides. The straps inside the block are not pins.

The drops of the levels add. The block's limit of 3% per rail (21 mV of 0.7 V at
the typical corner) covers only the drop inside the block, from its M7 pins to its
cells and macros, with the pins taken as ideal. The drop in the chip's grid up to
those pins comes on top and must fit in the rest of the chip's budget. In run
r14 sign-off measured, at 50.7 mW on the testbench's sustained workload:

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Rail
     - Drop
     - Share of 0.7 V
     - Worst place (um)
   * - ``VDD``
     - 19.4 mV
     - 2.78%
     - 71.9, 74.8, an inverter (``_37813_``) beside the clock driver of
       ``gen_ucode_ram[3]``, at the top of the pin channel between
       ``gen_ucode_ram[2]`` and ``[3]``
   * - ``VSS``
     - 19.0 mV
     - 2.71%
     - 72.0, 39.4, ``macroclk_ibuf67_0``, a buffer of the clock leg to
       ``gen_ibuf_ram[6]`` and ``[7]``, low in the same channel

Both points lie at the microcode row's inner pair, the load that stands furthest
in from the edges (*Banting-disp floorplan*, section "IR drop"). The block thus
uses up to 2.8% of its 3%, and the chip's grid may drop at most the chip's total
budget less these figures at the block's pins, on each rail. With 3% in all from
the chip's supply to the cells, the chip's grid keeps only about 0.2% (1.6 mV on
``VDD`` and 2.0 mV on ``VSS``), unless the chip's budget gives the block's level
a share of its own. The block draws about 72 mA at 0.7 V, of which the 16 macros
take about 52 mA (36.3 mW, nearly all of it the specification's fixed 36 mW).
The macro power, and every figure that rests on the macros' typical-only views,
is an estimate.

Routing over the block
----------------------

The block is built with M8, M9, V7 and V8 removed, together with the vias and via
rules that use them, and the product has no M8 or M9. Signals and the grid use
every layer from M1 to M7, and the abstract obstructs all of them over the whole
block. The chip may therefore route nothing over the block, and its wires go
around it. The GDS has no shape on M8, M9, V7 or V8.

Idle behaviour
--------------

The block is idle when its buffer is empty, no group is formed or in flight and
the ring is quiet. ``clk`` keeps running then, as in the core's shallow idle
state, and root clock gates stop everything but the gates themselves, their
activity flags, the credit counter and the synchronizers. Standard-cell power
when idle is at most 15% of the power at full load (0.84 against 14.7 mW, 5.7%,
in run r14). No wake-up is needed. ``fetch_ready`` stays high while idle, and a
fetch group or ring frame that arrives in the first possible cycle is taken as
usual. Bit 15 of ring register 0 shows the idle state.

Flush contract
--------------

A flush is one cycle of ``flush_valid`` with ``flush_tag`` naming the oldest group
to discard, which must be a group sent and not committed, or the tag after the
youngest group sent. The block acts in that same cycle, and from the next cycle no
discarded tag reaches rename. Rename drops the group on its port in the flush
cycle unless ``flush_tag`` is that group's tag plus 1 (mod 128), and still
returns its credit. The back end sends no finish report for a discarded group
after the flush cycle, and fetch restarts with the instruction after the last
group committed or kept, or at the microcoded instruction itself when that group
is a sequencer group without its last bit. The full rules are in *Banting-disp
interface*, sections "Flush" and "Where requests meet".

Rebuilding the views
--------------------

Every view is rebuilt from a clean checkout by three commands:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - What it does
   * - ``make``
     - Synthesis, layout and the merged GDS, on 8 threads
   * - ``make signoff``
     - The whole sign-off run of both releases, whose power and IR reports the
       hand-off takes
   * - ``make handoff``
     - The views in ``build/handoff`` and ``build/handoff_serialize``, each
       followed by the checks below. It stops at once when sign-off's IR
       reports are missing or belong to another layout

Between layouts, sign-off's power and IR items alone serve too, for example
``signoff run signoff/banting_disp.toml --only power,ir --out
build/ci/signoff_ir`` and then ``make handoff HANDOFF_SIGNOFF=build/ci/signoff_ir``.

``make handoff`` runs these checks, each also a target of its own:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Passes when
   * - ``check-handoff-layers``
     - The hand-off GDS has no shape on M8, M9, V7 or V8
   * - ``check-abstract-pins``
     - Every pin of the abstract has the final DEF's shapes, direction and
       edge, every interface is on its edge, the supply pins are on M7 at the
       east and west edges, and the pins are in the team's order
   * - ``check-abstract-layers``
     - The abstract holds nothing above M7 and obstructs M1 to M7
   * - ``check-model-pins``
     - Every timing model has the netlist's ports as pins, with their directions
   * - ``check-handoff-sdc``
     - Every hand-off constraint file names no helper and reads in plain OpenSTA
       without a warning, and both sides are then timed

A build that must be a drop-in for a released block has its abstract compared
with the release's by ``make check-abstract-same``, which ``make handoff``
runs for the tape-out base. ``ABSTRACT_CANDIDATE`` names the build's abstract and
``ABSTRACT_REFERENCE`` the release's (release 1.0.1's in ``build/handoff`` by
default). The check fails on any difference in the header, the macro's
class, origin and size, the set of pins and their order, and each pin's
direction, use, shapes and layers. Two kinds of difference are allowed, and
the check lists them:

- a pin's antenna figures, because they follow the cells behind the pin,
  which a new synthesis changes;
- the obstructions, because they cover the block's own cells and wiring.
  An obstruction on a routing or cut layer must still lie within the
  reference's on that layer, so that the chip keeps every track it had over
  the block. The implant and threshold layers may differ freely.

Status
------

Release 1.0 carries the views of the layout of run r14, and the block is not
signed off. Its sign-off run (``runs/release_1_0.rst``) passes every check of
the command but two, which stand in the project's pending list with their
reasons: the router rule item, which stops on the derived technology
(``DRT-0233``, V9 has no vias), and the die aspect goal, whose locked formula
reads figures that the command does not measure. ``make check-routing`` finds
no router marker on M1 to M7, and ``make floorplan-check`` holds the die's area
and aspect (182.52 x 116.10 um, 1.572) in their place.

The compact derivative
----------------------

Release 1.2 is the block on a die of 163.836 x 104.22 um (core 159.516 x 99.90
um, 2.16 um inside the die on every side), built from release 1.1's RTL. Its
ports, port sides, supply pins and the order of the pins along each edge are
those of the releases before it, and its behaviour at the ports is release
1.1's. The places of the pins differ, so the chip takes them from
``build/handoff_compact/banting_disp.lef``:

- each buffer pair's two fetch slots stand over the pair's pin channel
  (slots 0 and 1 over x 9.5 to 21.6 um, and so on), and the group's own fetch
  bits between the buffer groups;
- the rename pins run from the middle of the microcode row to the middle of
  the completion table (x 46.8 to 133.8 um);
- the east and west spans are the release's, fitted to the smaller edges.

The supply pins are the M7 straps on the east and west edges, as before. In the
recorded run of the derivative, sign-off measured at 50.8 mW on the sustained
workload:

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Rail
     - Drop
     - Share of 0.7 V
     - Worst place (um)
   * - ``VDD``
     - 20.3 mV
     - 2.90%
     - 117.1, 99.1, a hold buffer in the pin channel of ``gen_ibuf_ram[4]``
       and ``[5]``, near the north edge
   * - ``VSS``
     - 20.2 mV
     - 2.88%
     - 72.0, 36.7, ``clkdelay_trunk4407``, a buffer of the clock trunk in the
       channel of ``gen_ucode_ram[2]`` and ``[3]``

The derivative thus uses 2.9% of its 3%, and with 3% in all from the chip's
supply to the cells the chip's grid keeps only 0.7 mV on ``VDD`` and 0.8 mV
on ``VSS`` at the block's pins. A chip that places the derivative needs a
budget that gives the block's level its own share, or feeds its M7 pins with
less drop than that. The figures rest on the macros' typical-only views and
are estimates.

The tape-out base and metal-only changes
----------------------------------------

Release 1.3 is release 1.0.1's block with release 1.1's function and a
fabric of spare cells (*Banting-disp tape-out base*). Its die, rows, macros,
ports, pin shapes, pin order and supply pins are release 1.0.1's, and its
abstract in ``build/handoff_spares/banting_disp.lef`` passes
``make check-abstract-same`` against release 1.0.1's, so a chip that placed
release 1.0.1 takes it without a change to its floorplan or top-level routing.
The netlist, timing views, SPEF and constraints are new and replace the
release's. The spare map is ``build/handoff_spares/spare_map.tsv``.

A later functional change on this base is made in the metal layers alone:

- The change is synthesized as a small patch, as for release 1.1, and its
  gates and flops are mapped onto spares of the map within 15 um of the
  registers they serve. The class of change that the fabric allows is given
  in the base's document.
- Only the routing layers change: M1 (where the V1 vias land), V1 to V6 and
  M2 to M7, which are all that signal routing uses. Every cell keeps its
  place, master and threshold, and the layers below M1, V0, the power grid
  and the macros stay as they are.
- A used spare gate has its inputs taken off its cluster's tie net and joined
  to the patch's nets, and its output wired to its loads. Unused spares stay
  tied, with open outputs.
- A used spare flop already sits on its clock branch, so the clock tree does
  not change. Its D input is joined to the patch, its SE to the ``scan_en``
  branch of the chain it joins, and it is stitched into the nearest chain of
  its clock: the SI of the flop that follows it in the chain moves to the
  spare's QN, and the spare's SI takes the QN of the flop before it. The
  chain grows by one (the longest is 360 of the 499 allowed), its data from
  that point on is inverted once more because the scan flop has only QN, and
  ``scan_chains.tsv`` and the test patterns are written again. Spare flops
  have no reset, so a register that needs one is built with a gate on D.
- The change is signed off with a ``[frozen]`` table against the base's final
  DEF that keeps ports, pins, pin order, outline, base layers, clock tree and
  the top grid's layers, and with goals of no cell added, removed, resized or
  moved. Only the changed nets are routed, with every other net held, as
  release 1.3.1 does (``eco/single_store/``).

A change that needs more than the class allows, another cell kind or
threshold, a new port or a moved macro is a base-layer change and a new
release of the base.

Release 1.3.1: the single-store control
---------------------------------------

Release 1.3.1 is release 1.3's layout with the ``single_store`` control, made
with spare cells alone (*Banting-disp interface*, Single-store control). Every
cell, fill included, has the place and master of release 1.3, so a chip that
takes release 1.3 remakes only the masks that changed. The final GDS was
compared with release 1.3's layer by layer (``make single-store-masks``,
``build/handoff_single_store/changed_masks.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Masks
     - Release 1.3.1 against release 1.3
   * - M1 to M6, V1 to V5
     - Changed, by the routing of 85 nets
   * - M7, V6 and everything below M1
     - The same

The abstract in ``build/handoff_single_store/banting_disp.lef`` passes
``make check-abstract-same`` against release 1.0.1's, and the netlist, timing
views, SPEF and chain list replace release 1.3's. One core chain is one flop
longer, with its output inversion flipped. The spare map of the hand-off
lists the spares left for a later change, and names the 45 used ones in its
comment lines.

Register 1 now has two bits that act. A master written for releases 1.1 and
1.3, which ignore bit 1, must write register 1 with bit 1 meant: it reads the
register, changes the bit it wants and writes the result. A master that
writes other than 0 in bit 1 without meaning it now limits every group to one
store.


The 1 GHz speed grade (release 1.4)
-----------------------------------

Release 1.4 is release 1.3.1's function laid out from synthesis at 1.000 ns
for the performance chip, which uses the standard chip's floorplan with the
core clock at 1 GHz (*Banting-disp specification*, 1 GHz speed grade). Its
die, rows, macros, ports, pin shapes, pin order and supply pins are release
1.0.1's, and its abstract in ``build/handoff_grade/banting_disp.lef`` passes
``make check-abstract-same`` against release 1.0.1's, so the chip places it
where it places release 1.0.1, with the same top-level routing. The netlist,
timing views, SPEF, constraints, chain list and spare map are its own.

The port budgets are the block's in picoseconds (fetch 500, finish and flush
555, rename 445, commit 500 ps outside the block), so the chip's paths to and
from the block keep the time they have at 900 MHz, and the block's side is
111 ps shorter. The ring clock and scan shift stay at 100 MHz. The functional
views are timed at 1,000 ps and state it: the SDC views in their
``create_clock`` line and the timing models in their header comment.
``make grade-period`` fails on a view at any other period.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - File in ``build/handoff_grade``
   * - Abstract, GDS, netlist, SPEF
     - ``banting_disp.lef``, ``.gds``, ``.v``, ``banting_disp_slow.spef``,
       ``banting_disp_fast.spef``
   * - Timing models, functional at 1 GHz and shift
     - ``banting_disp_func_slow.lib``, ``_func_fast.lib``, ``_shift_slow.lib``,
       ``_shift_fast.lib``, each written in a session of its own corner
   * - Constraints
     - ``banting_disp_func_slow.sdc`` and the rest, with the port budgets
       counted from the registers' mean clock arrival
   * - Scan chains, spare map
     - ``scan_chains.tsv``, ``spare_map.tsv``

The grade's M6 straps are closer north and south of the microcode row (1.92
um against 2.176 um), which the chip does not see at the block's pins. The
static drop that sign-off reads from the block's supply pins is 2.92% on VDD
and 2.89% on VSS (20.4 and 20.2 mV at the typical corner), at the top of the
microcode pin channel between ``gen_ucode_ram[2]`` and ``[3]`` (72.0, 74.8
um), against 2.79% and 2.69% for release 1.3.1 at 900 MHz. Of the 3% that the
block and the chip's grid share, the grade leaves the chip 0.08% (0.6 mV) on
VDD, so the chip's grid must feed the block's M7 edge straps with almost no
drop of its own, or the chip's budget must be settled with the block's figure
in view. At 1 GHz the macros draw 40.1 mW
(2.23 mW for each 1R1W macro and 3.34 mW for each microcode macro), against
36 mW at 900 MHz, and the figures that rest on their typical-only views are
estimates.


Releases 1.3.2 and 1.4.1: early finish reports
-----------------------------------------------

Releases 1.3.2 and 1.4.1 are releases 1.3.1 and 1.4 with the completion
table's change for early finish reports: a report that arrives before the
cycle in which its group is on the rename port is ignored (*Banting-disp
interface*, Completion table). A back end built for the interface sees no
other difference at the ports. Releases 1.0 to 1.4 take a report that
arrives in the cycle before the port cycle, and a back end that may send one
(a late repeat for an entry's previous group, for example) must not be paired
with them.

Both releases are ECOs with 79 new cells placed beside the completion table,
and every cell of release 1.3.1 or 1.4 keeps its place and master. A chip that
took release 1.3's or 1.4's masks makes every mask again. Ports, pins, pin
order, outline, supply pins and the clock tree are unchanged, and the
abstracts in ``build/handoff_early_report`` and
``build/handoff_grade_early_report`` pass ``make check-abstract-same`` against
release 1.0.1's. The netlist, timing views, SPEF and constraints replace those
of releases 1.3.1 and 1.4, and the chain lists and spare maps are theirs. The
static drop from the supply pins is that of releases 1.3.1 and 1.4 (2.79% and
2.69% at 900 MHz, 2.92% and 2.89% at 1 GHz, estimates).
