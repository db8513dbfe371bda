Banting-disp floorplan
======================

Banting-disp is laid out flat in a core of 178.20 x 111.78 um, with the long
edges north and south and the die 2.16 um larger on every side. The sixteen
SRAM macros follow the data flow and stay near the east and west edges, where
the supply enters. The instruction buffer stands as two groups of four in the
north corners, under the fetch pins. The microcode store stands as one row
against the west edge under the west buffer group, beside the ring pins, and
the completion table as one row in the south-east corner, beside the finish,
flush and commit pins. The decode lanes, the group former and the crossbar
fill the middle, and groups leave for rename on the south edge. The area and IR
budgets behind these sizes are in *Banting-disp specification* (Floorplan and
power grid, IR drop budget).

Outline
-------

The core is sized for a starting utilization of 52%, taken on the synthesized
netlist at the floorplan with the scan flops swapped in. At 4521962 and after,
``make floorplan-check`` reads 4,741 um2 of standard cells (taps and fill left
out), and the macros take 5,618 um2:

   12 x 8.36 x 28.0 + 4 x 16.72 x 42.0 = 2,809 + 2,809 = 5,618 um2

   (4,741 + 5,618) / 0.52 = 19,921 um2 of core

A 1.6:1 rectangle of that area is 178.5 x 111.6 um. The height is rounded up
to whole rows of 0.27 um, 414 rows or 111.78 um, and the width then follows
from the area, 178.2 um, which is exactly 3,300 sites of 0.054 um. The core is
19,919 um2, so the utilization is 52.0% and the aspect ratio 1.59.

The final layout holds more cells, because repair and the clock tree add
buffers after placement. ``make floorplan-check-final`` therefore prints the
final utilization without judging it (53.6% for release 1.0.1), and judges the
macro halos and the strip under the completion table, which the global
placement cannot show because its cells are not on rows yet.

The die margin of 2.16 um (eight rows) holds the supply ring, whose two 0.544 um
straps and 0.096 um gap start 0.3 um outside the core and end 1.48 um out. The
outer 0.68 um is left to the signal pins, which are 0.2 um deep. The die is
182.52 x 116.10 um, 21,190 um2 at an aspect ratio of 1.57. In the flow
settings this is ``DIE_AREA = 0 0 182.52 116.10`` and
``CORE_AREA = 2.16 2.16 180.36 113.94``.

Macros
------

Every macro has its pins on its west edge on M4. We pair them: the left macro
of a pair is mirrored (MY), so that its pins face east, and the two pin edges
face each other across a 10.08 um channel (210 M5 tracks, of which the M5
straps leave 165). A buffer or
completion table macro has 208 signal pins on 25.7 um of edge, so one such
channel takes 416 pins. A microcode macro has 139, so its channel takes 278.
The registers that drive and capture the macro pins sit in the channels.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Group
     - Macros and orientation
     - Place (lower-left corners in die coordinates, um)
   * - Buffer, west
     - ``gen_ibuf_ram[0]`` to ``[3]``, even ones MY, odd ones R0
     - against the north and west edges, y 85.92: x 2.16, 20.6, 31.12 and
       49.56; 55.76 x 28 um
   * - Buffer, east
     - ``gen_ibuf_ram[4]`` to ``[7]``, even ones MY, odd ones R0
     - against the north and east edges, y 85.92: x 124.6, 143.04, 153.56 and
       172.0; 55.76 x 28 um
   * - Microcode store
     - ``gen_ucode_ram[0]`` to ``[3]``, even ones MY, odd ones R0
     - against the west edge, 10 um under the west buffer group, y 33.888:
       x 2.16, 28.96, 47.84 and 74.64; 89.2 x 42 um
   * - Completion table
     - ``gen_gct_ram[0]`` to ``[3]``, even ones MY, odd ones R0
     - against the east edge, 4 um over the south edge, y 6.144: x 124.6,
       143.04, 153.56 and 172.0; 55.76 x 28 um

Slot i of the buffer is macro ``gen_ibuf_ram[i]``, so the slots run 0 to 7 from
west to east, in the same order as their fetch pins above them. The two pairs
of a group are 2.16 um apart. Every macro row is moved down to the M4 track
pitch of 0.048 um, so that its pins land on tracks, and ``place_macro`` puts the
mirrored copies on track in x. ``flow/scripts/floorplan.tcl`` finds the macros
by master and name, takes their sizes from the library and the core from the
flow, and places the groups from the core's edges. It stops if less than 24 um
of rows would remain under the microcode store.

The 10 um between the west buffer group and the microcode store hold rows, so
that the bottom of the buffer's pin channels and the top of the store's can
both drain there. Under the store, 29.7 um of rows (after its halo) hold the ring station, the
reset synchronizers and the clock entry at the west, and the crossbar and the
output register further east. Between the buffer groups, 66.7 um of the north
edge face rows, where the fetch input register and the group's control bits
sit. The rest of the core, 14,301 um2 before halos, holds the 4,741 um2 of cells
at 33% before repair.

The arrangement was settled in trial runs (run record *Outline closure*).
A single buffer row along the north edge, with the microcode store in the
north-west corner, routed well, but it put the middle buffer macros 50 to 87 um
from the nearer feed, and sign-off read 3.78% of static drop on VDD, over the
3% limit, at the top edge over ``gen_ibuf_ram[2]``. The completion table first
stood as two stacked pairs on the east edge under the buffer, as in the earlier
outline. Its record data then crossed the mirrored macros on M6, the only
horizontal layer above them, both ways (write data from the middle, commit data
to the east pins), and global routing overflowed on 25 gcell edges over those
macros. As one row in the corner, both pairs open their channels upward onto
rows.

Halos and keep-outs
~~~~~~~~~~~~~~~~~~~

Each macro has a hard placement blockage 2 um wide around it, and tapcell cuts
the rows with the same halo (``MACRO_ROWS_HALO_X`` and ``_Y`` of 2). A smaller
row halo would leave end caps under the blockages, and detailed placement
stops on them. The 2.16 um strips between neighbouring pairs are narrower than
two halos, so they have no rows, and serve as routing channels only. The 4 um
strip between the completion table and the south edge lets the bottom of its
pin channels out to the west on M2 to M4. The halos leave it without rows
except at the mouths of the channels and west of the table, so the floorplan
script cuts those rows as well, from 2 um west of the table to the east edge,
before tapcell, and puts a hard blockage over the strip.

The pin channels keep 6.08 um of rows between their halos. Those rows are
short, but each one gets a tap cell as its end cap at both ends, so no cell
there is more than 6 um from a tap.

Pins
----

``flow/scripts/pins.tcl`` runs after the power grid is built, so that it can
keep the pins off the supply straps. A track is free when it clears every strap
by the spacing that the strap's width asks for (72 nm on M4 to M7). On the
east and west edges a track on M4 is not free where a macro stands against the
edge, since the macros block M1 to M4. The script spreads each interface evenly
over the free tracks of its span, in order from the west or south end of the
edge, with a free track between neighbours on a layer. On the east and west
edges the pins use M4 and M6, and on the north and south edges M5 and M7. Each
span keeps its pins off the macros that stand against its edge, so that no pin
wire needs M6 over a macro.

.. list-table::
   :header-rows: 1
   :widths: 10 44 24 11 11

   * - Edge
     - Ports, in order
     - Span
     - Pins
     - Free slots
   * - North
     - ``fetch_instr`` and ``fetch_predecode`` of slots 0 to 3, slot by slot;
       ``fetch_valid``, ``fetch_ready``, ``fetch_addr``, ``fetch_slot_valid``;
       then slots 4 to 7
     - the whole edge, 2 um clear of each corner (174.2 um)
     - 394
     - 2,558
   * - South
     - ``rename_valid``, ``rename_tag``, ``rename_slot_valid``, ``rename_op``,
       ``rename_credit``
     - from the middle of the microcode store to 2 um short of the completion
       table (75.8 um)
     - 514
     - 1,119
   * - East
     - ``finish_valid``, ``finish_tag``, ``finish_slot``, ``flush_valid``,
       ``flush_tag``, ``commit_valid``, ``commit_tag``, ``commit_record``
     - between the completion table and the east buffer group, 2 um clear of
       each (47.8 um)
     - 352
     - 619
   * - West
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_*``,
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - under the microcode store (27.7 um)
     - 77
     - 380

The free slots are the tracks that the script may use on that span, every
other track of each layer, as its log reports them. A slot's instruction and
predecode pins stand together above its own buffer macro, and the group's
valid, address and slot bits come between the two buffer groups, above the
input register. The rename pins start at the middle of the microcode store, so
that the output register stands clear of the ring station under the store's
west pair, and stop short of the completion table, so that no output wire has
to climb over it.

The supply pins are the ring's two M7 sides, one VDD and one VSS strap on each
of the east and west edges. The straps inside the core are not pins.

Power grid
----------

``flow/scripts/pdn.tcl`` builds one core grid and a macro grid. M1 to M7 carry
both the grid and the signals, so each layer's share is set by what it must
carry and what the signals need from it. The tracks left for signals are
counted with the 72 nm spacing that a wide strap asks for on each side.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 26 26

   * - Layer
     - Width (um)
     - Pitch (um)
     - Share per net
     - Grid use
     - Left for signals
   * - M1, M2
     - 0.018
     - 0.54
     - rails
     - on every row boundary
     - the cells' own wiring, and M2 between rails
   * - M5
     - 0.12
     - 2.7
     - 4.4%
     - over cells and macros, onto the macros' M4 supply pins, and down to
       the rails
     - 44 of 56 tracks (79%), the vertical layer over the macros and for
       the north and south pins
   * - M6
     - 0.544
     - 2.176
     - 25%
     - carries the current across from the east and west edges
     - 12 of 34 tracks (35%), in 0.544 um gaps, the only horizontal layer
       over the macros
   * - M7
     - 0.544
     - 5.504
     - 9.9%
     - ties the M6 straps together and spreads the macros' load over them
     - 64 of 86 tracks (74%), vertical
   * - M6/M7 ring
     - 0.544
     -
     -
     - outside the core, with the supply pins on its M7 sides
     - none

The M6 share is the d = 0.25 per net of the IR budget. Every milliampere
crosses M6 from an edge, so that share cannot fall, and more of it would take
the few horizontal tracks that the macros leave. M5 has a VDD and VSS pair every
2.7 um, so the narrowest macro (8.36 um) gets three pairs across its M4 supply
pins, and no cell is more than 1.35 um along its rail from a pair. The M7 ties
are asked for every 5.44 um, VDD and VSS alternating, and pdngen snaps them to
the M7 tracks at 5.504 um. The vias between M6 and M7 are given a cut pitch of
0.34 by 0.08 um, because pdngen otherwise packs the V6 cuts 34 nm apart and
the rule asks for 45 nm. The straps keep to widths that the kit's M6 width
table lists (0.544 um is its widest). A trial with 1.088 um straps every 4.352
um, the same share, freed 29% more M6 capacity in global routing, but that
width is not in the table, so it was not kept.

The first IR run is ``scripts/ir_first.tcl``. It feeds each net only at its
supply pins, counts each macro as a fixed load at its place and reads the drop
at the core centre and at the inner edge of the microcode store. Cell power
comes from the activity file in ``IR_ACTIVITY`` (a VCD or SAIF of the
sustained workload, under ``IR_SCOPE``), or, without one, from an input
activity of 0.2, and the result is then an estimate. The ASAP7 technology LEF
has no sheet resistances, so the grid's resistances are the kit's layer values
from the platform's ``setRC.tcl`` (M6 at 0.38 ohm/sq, as in the budget). The
script also takes ``IR_DESIGN``, ``IR_SDC`` (the functional constraints) and
``IR_REPORTS``, and exits with 1 if a rail drops more than 21 mV.

IR drop
~~~~~~~

Sign-off feeds each net only at its M7 pins and solves the static drop at the
typical corner, with 36 mW of macros and about 14.5 mW of cells at the
sustained workload. Most of the drop is lateral, on the M6 straps between the
edges and the middle of the core, and the spread of the load matters as much
as its total. With the buffer in the north corners, the microcode row's inner
pair (``gen_ucode_ram[2]`` and ``[3]``, 3 mW each, 45 to 89 um from the west
edge) is the load that stands furthest in. The worst points lie at its channel,
a cell over its top edge for VDD and the pair's clock driver in the channel for
VSS.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Net
     - Drop (mV)
     - Drop
     - Worst point (die, um)
   * - VDD
     - 19.4
     - 2.78%
     - (71.9, 74.8), a cell over the top of the microcode pair 2/3
   * - VSS
     - 19.0
     - 2.71%
     - (72.0, 39.4), ``macroclk_ibuf67_0`` in that pair's channel

These are run r12 of the run record *Outline closure* (sign-off's power and IR
items on the layout of 583a183). The earlier single buffer row
read 26.5 mV at the top edge over ``gen_ibuf_ram[2]`` (run r9). Drops of the
chip's levels add, so the block's 2.8% leaves the chip's grid 0.2% of the 3%
unless the chip's budget gives the block its own share (see *Banting-disp
integration notes*).

Scan
----

``flow/scripts/scan_swap.tcl`` runs after the floorplan and swaps every
DFFHQN flop for the SDFH flop of the same drive. The two-flop synchronizers
(``sync_cell`` and ``reset_sync`` instances) stay plain, so no chain passes
through a first stage. Until the chains are stitched, SE is on ``scan_en`` and
SI shares the D net, so the flop behaves the same in either mode.

``flow/scripts/scan_stitch.tcl`` runs after global placement. It traces each
scan flop's clock back through clock gates and buffers to its port, so that
every gated branch of ``clk`` counts as ``clk``. The ``clk`` flops are cut by
height into 15 bands of equal count, and chain i (0 to 14) is band i from the
south. Chain 15 holds the ``ring_clk`` flops. Each chain runs east along the
lower half of its band and back west along the upper half, from
``scan_in[i]`` to ``scan_out[i]``, so that both of its ends are near the
west edge. Each chain also gets its own ``scan_en`` buffer at its centre, and
repair later builds the tree below it. The chains must stay under 500 flops.
Since the scan pins now sit under the microcode store, the chains' ends run
there from their bands. A ``scan_out`` port without a port buffer (the flow
buffers the ports before the chains exist, and skips tied ones) gets a buffer
beside its pin.

The chain list is written to ``scan_chains.tsv`` in the flow's results
folder, one flop a line with its chain, its place in the chain (0 next to
``scan_in``), its clock and its instance name as in the netlist, for the scan
shift simulation.

Clock tree
----------

``clk`` enters at the south end of the west edge, under the microcode store. The register tree is built by the flow's clock step, and
``flow/scripts/cts.tcl`` prepares it. Each root clock gate is placed at the
centre of the flops it drives, so that its branch starts among its loads, and
the 28 macro clock pins are taken off ``clk``, since the tree builder would
otherwise balance the macros against the registers. Once the tree stands,
``flow/post_cts.tcl`` calls ``hang_macros``, which gives the macros a branch of
their own.

The branch has one leg for each pair of macros that face each other across a
pin channel. A leg is a chain of BUFx12f cells, one every 100 um or less, that
ends in one BUFx12f driver beside each macro's clock pins. The legs start at
one of two taps:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pairs
     - Tap
   * - ``ucode`` 0/1 and 2/3, ``ibuf`` 0/1 and 2/3
     - the ``clk`` pin, through one BUFx16f
   * - ``gct`` 0/1 and 2/3, ``ibuf`` 4/5 and 6/7
     - the register tree's trunk, the last net before its first branch, at
       the branch buffer near the middle of the core

The east pairs share the trunk with their registers, because a leg of their own
from the pin would reach the east edge no earlier than the registers do. Each
leg is then padded with inverter pairs at its start until its macros lead the
registers that drive them by 45 to 49 ps at FF, with the leads estimated from
the placement. The east legs aim at 42 to 46 ps instead, because their routed
leads come out up to 4.5 ps above the estimate. The last pair can be made
faster and the drivers weaker to land in the window, and ``flow/post_cts.tcl``
sets both windows. If any pair would lead by less than 42 ps without padding, a
BUFx12f goes on the trunk ahead of the first branch, behind the east taps. It
delays every register alike and so raises every lead. The CTS log has one line
for each pair, with its lead at FF and SS and what it was padded with.

The lead is set at FF because hold into the macros binds there. The macros'
typical view keeps 55 ps of hold at every corner, while a driving register's
clock to output falls to about 35 ps at FF. At SS the same branch leads by
more, since every delay in the tree, on the macro side and on the register
side, is about 1.65 times its FF value. For example, in run clock_tree
``ibuf_ram[4]`` is clocked at 110 ps at FF and its registers at 158 ps, a lead
of 48 ps. At SS the figures are 179 and 264 ps, a lead of 86 ps. The
specification's 40 to 50 ps can therefore hold at one corner only. Note that
the larger lead at SS costs nothing that binds, since the macro inputs keep 157
ps of setup slack at SS in the same run. The legs with the most inverter
padding grow least, because inverters slow down more from FF to SS than buffers
do.

``make check-clocks`` reports the lead of every macro at SS and FF, with the
insertion delay and port skew of both clocks.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed design named by
``FLOORPLAN_CHECK_DESIGN`` (an ``.odb``, or a ``.def`` with ``TECH_LEF``,
``SC_LEF`` and ``ADDITIONAL_LEFS``) and the flow's ``CORE_AREA``,
``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` from the environment. It prints
one line for each miss and exits with 1 unless:

- the core's long edges run north and south, the core matches ``CORE_AREA``,
  and it leaves 1.6 um or more of die margin on every side;
- the die is at most 21,400 um2 at an aspect of 1.5 to 1.7 (this stands in
  for sign-off's die aspect goal, see ``signoff/pending``);
- utilization (standard cells without taps and fill, plus macros, over the
  core) is between 51% and 53%, the planned 52% within one point. The check
  runs on the global placement, where the scan flops and the scan output
  buffers are in and repair has not started (52.1% on the final outline,
  45.5% on the earlier one, which fails);
- all 16 macros are fixed, inside the core, on the manufacturing grid, apart,
  oriented as in the table and against their planned edges, and each pair
  faces across an 8 to 14 um channel;
- no cell centre lies in a halo or in the strip under the completion table
  (on a global placement, whose cells are not on rows yet, this item is
  skipped and says so);
- every port is on its planned edge and layers, and every bus is in bit order;
- VDD and VSS have M7 pins on the east and west edges only;
- the technology has no M8 or M9, ``MAX_ROUTING_LAYER`` is M7 and no supply
  wire is above M7;
- 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on
  ``clk`` and chain 15 on ``ring_clk``, each 1 to 499 flops long, together
  holding every scan flop, with no other register outside them but the
  synchronizers and no chain ending on one;
- ``scan_en`` reaches the SE pins only through buffers.

Two items run only when their variable is set. ``FLOORPLAN_CHECK_REFERENCE_DEF``
names the DEF of a layout that the design must be a drop-in for. Every block
instance must then stand at the reference's place and orientation with the
same master, the die area must be the same, and the rows must match in site,
origin, orientation, site count and step, whatever their names. The check
prints how many macros and rows it compared. The layout tool cannot read a
DEF into a second database, so the reference is read as text. Without the
variable the check prints that the comparison was not run.

``SPARE_MAP`` names the spare map of a build with spare cells (one row per
spare instance, with its cluster, region, name, master, kind, threshold
voltage, location and clock branch). Every listed instance must be in the
layout with the listed master. The spares are then counted apart: they are
left out of the utilization and printed with their area, a spare cell in a
halo fails with its own line, and the spare flops are set apart from the
chain item. Any other register outside the chains still fails, a spare flop
left out of the map included, and so does a spare found in a chain. Without
the variable the check prints that no spare map was given.
