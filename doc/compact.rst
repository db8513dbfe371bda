Banting-disp compact derivative
===============================

Release 1.2 is the block on a smaller outline, for the cost-reduced chip. It
has the function of release 1.1 (the serialize control included) and is laid
out again from synthesis of the same patched RTL, at a starting utilization of
at least 65% instead of 52%. Clocks, modes, ports, port sides, pin order,
supply pins, the stack and every other limit are the block's, and the
specification's limits for it add a die of at most 17,100 um2. Releases 1.0.1
and 1.1 keep building as before, beside it. The flow's settings for the
derivative are in ``flow/compact/config.mk``, and its floorplan, pin and grid
scripts in ``flow/compact/`` read their sizes from
``flow/compact/settings.tcl``. The clock tree, scan and repair scripts are the
release's, since they find every object by query.

Outline
-------

Utilization is measured as for the release, with the floorplan check on the
global placement (standard cells without taps and fill, plus macros, over the
core). The release measured 4,741 um2 of cells there and 5,618 um2 of macros:

   (4,741 + 5,618) / 0.65 = 15,937 um2 of core

At the release's aspect, 370 rows of 0.27 um and 2,954 sites of 0.054 um give
a core of 159.516 x 99.90 um, 15,935.6 um2, or 65.01%. One row more would
drop utilization under 65%, and one row less breaks the aspect. With the
release's 2.16 um margins for the supply ring and the pins, the die is
163.836 x 104.22 um, 17,075 um2 at an aspect of 1.57, 19% less than the
release's 21,191 um2. In the flow settings this is
``DIE_AREA = 0 0 163.836 104.22`` and ``CORE_AREA = 2.16 2.16 161.676 102.06``.

The cut comes entirely out of the rows, because the macros, their halos, the
pin channels and the routing strips keep their sizes. The rows outside them
hold 7,912 um2 (11,896 um2 in the release), so 4,760 um2 of cells fill 60% of
them at the floorplan and about 64% at the final cell area, against 40% in the
release.

Macros
------

The release's arrangement is kept, since it follows the data flow and keeps
every macro pair against a side edge or in a side group, where the supply
enters. The buffer stands as two groups of two mirrored pairs in the north
corners, the microcode store as one row of two pairs against the west edge
under the west buffer group, and the completion table as one row of two
pairs in the south-east corner over a 4 um routing strip. Pin channels stay
10.08 um, the strips between pairs 2.16 um and the halos 2 um.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Place (lower-left corners in die coordinates, um)
   * - Buffer, west
     - ``gen_ibuf_ram[0]`` to ``[3]`` at y 74.016, x 2.16, 20.60, 31.12 and
       49.56 (55.76 x 28 um)
   * - Buffer, east
     - ``gen_ibuf_ram[4]`` to ``[7]`` at y 74.016, x 105.916, 124.356,
       134.876 and 153.316
   * - Microcode store
     - ``gen_ucode_ram[0]`` to ``[3]`` at y 21.984, x 2.16, 28.96, 47.84 and
       74.64 (89.2 x 42 um), 10 um under the west buffer group
   * - Completion table
     - ``gen_gct_ram[0]`` to ``[3]`` at y 6.144, x 105.916, 124.356,
       134.876 and 153.316, 4 um over the south edge

Even macros are mirrored (MY) and odd ones are not, so each pair faces its pins
across its channel. The smaller core changes three spaces:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Space
     - Release
     - Compact
   * - Rows under the microcode store, after its halo
     - 29.7 um
     - 17.8 um
   * - Corridor between the microcode store and the completion table, between
       halos
     - 29.2 um
     - 10.6 um
   * - North edge between the buffer groups
     - 66.7 um
     - 48.0 um

The band under the store holds the ring station, the reset synchronizers, the
clock entry and the microcode sequencer. It is the place where the release's
trials overflowed once it was 18 um high (run record *Outline closure*, r10
and r11), and the compact trials found the same (see Routing below). The
floorplan script stops if less than 16 um of rows would remain under the
store.

Pins
----

The pins keep the release's sides and the order along each edge, so the
integration's pin order holds. Two spans moved, both to take traffic off the
west half of the core, where the trials of run record *Compact derivative*
found the overflow:

- Each buffer pair's two fetch slots (80 pins) stand over the pair's pin
  channel, 1 um beyond its edges, and the group's own bits (valid, ready,
  address and slot valids) between the buffer groups. The input registers sit
  in the channels beside the write pins, and no fetch wire crosses a buffer
  macro on M6.
- The rename span runs from the middle of the microcode row to the middle of
  the completion table. Its east part reaches the pins over the table on M5
  and M7, which are free over the macros, so the output register stands east
  of the band under the microcode row.

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 12 20

   * - Edge
     - Span
     - Layers
     - Pins
     - Free slots
   * - North
     - over each buffer pair's channel (four spans of 12.1 um), and between
       the buffer groups, 2 um clear of each (44.0 um)
     - M5, M7
     - 4 x 80, 74
     - 174 to 183 each, 648
   * - South
     - from the middle of the microcode row to the middle of the completion
       table (87.0 um)
     - M5, M7
     - 514
     - 1,285
   * - East
     - between the completion table and the east buffer group, 2 um clear of
       each (35.9 um)
     - M4, M6
     - 352
     - 464
   * - West
     - from 1 um over the core's south edge to 2 um under the microcode store
       (16.8 um)
     - M4, M6
     - 77
     - 223

The supply pins are the ring's M7 sides on the east and west edges, as in the
release.

Power grid and IR drop
----------------------

The grid is the release's, built for the smaller core: M1 and M2 rails, M5
pairs of 0.12 um every 2.7 um, M6 straps of 0.544 um every 2.176 um (a share
d = 0.25 of M6 for each net), and M7 ties of 0.544 um every 5.44 um, VDD and
VSS alternating. The feeds are 159.5 um apart instead of 178.2 um and the
core is 99.9 um high instead of 111.8 um. With the budget of the
specification (IR drop budget), V = I x R x W / (8 x H x d), the cell term
stays about 6.1 mV, since W / H is unchanged, while every macro term grows by
111.8 / 99.9, to about 13.1 mV. A sheet model of this arrangement reads about
20.4 mV (2.9%), so the margin is under 1 mV before the rows' 1.5 times higher
current density adds to the drop down to the rails. Every microcode pair
therefore stays in the west row, and the first placed floorplan got a static
IR run, with the macros as current sources, before placement work went on.

That run read 19.75 mV (2.82%) on VDD, with the worst point on the north edge
between the buffer groups, and sign-off's IR items on the same floorplan,
routed, read 2.87% and 2.86%. The grid was kept as it is. M6 at a higher
share would take horizontal tracks from the very layers that the overflow
lacks, and finer M7 ties gain only about 0.4 mV. The final layout reads 2.90%
on VDD and 2.88% on VSS in sign-off, which leaves the chip's grid well under
1 mV (*Banting-disp integration notes*, The compact derivative).

Clock
-----

``clk`` enters on the west edge under the microcode store, as in the release,
and the clock tree scripts are the release's, which find the macro pairs and
their registers by query and pad each leg to its lead window at FF. On the
final layout the macros lead their registers by 41.4 to 50.4 ps at FF. The
west buffer pair ``gen_ibuf_ram[2]`` and ``[3]`` came out 3.3 ps above its
placement estimate, 0.4 ps over the 50 ps of the window.

Routing
-------

At 60% row fill, placement cannot spread cells to relieve congestion, so the
release's lever (a placement density of 0.50, below the compact rows' fill)
is gone. The density is 0.62, just over what the rows need. Global routing
overflow was worked at its causes instead, in trials judged at global route
(run record *Compact derivative*):

- The gap under the west buffer group stays 10 um. Closing it to 4 um, for a
  taller band under the microcode row, took the rows where the buffer's pin
  channels drain and raised the overflow fivefold.
- A partial blockage caps the cell density at 45% in the band under the
  microcode row and at 50% in the rows between the row and the west buffer
  group. The placer then keeps the decode lanes in the middle instead of
  pulling them into the band towards the sequencer and the output register.
  The caps only steer global placement, and ``flow/compact/gplace.tcl``
  removes them after it, because detailed placement refuses the tap and end
  cells that stand under a partial blockage.
- The rename and fetch spans above.

Global routing ends with 56 gcell edges one track over the adjusted capacity,
all with free tracks left, down from 287 on the plan's first floorplan.
Detailed routing ends with 0 violations.
