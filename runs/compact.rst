Compact derivative
==================

Release 1.2 is release 1.1's function laid out again from synthesis on a core
of 159.516 x 99.90 um at 65% starting utilization (*Banting-disp compact
derivative*). The arrangement of the release was kept, and the trials below
worked the global-routing overflow at its causes. Each trial was built from
the floorplan to global routing in its own folder with the flow of
``flow/compact`` and one changed setting, and judged by the overflow after the
first global route and after the last incremental route before detailed
routing (gcell edges over the adjusted capacity; every one of them had free
tracks left). A trial at 4 threads and the same trial at 8 gave the same
database, so the figures do not depend on the thread count, but a small
change of the input moves every cell, and single trials move by about 100
edges without a change of cause.

First floorplan and IR
----------------------

The plan's floorplan (t1 below) was placed, and our own IR run
(``scripts/ir_first.tcl``, default input activity 0.2, macros as fixed loads
of 36 mW, fed at the M7 edge straps) read it before any other placement
work::

    net  point           drop_mv
    VDD  centre          17.53
    VDD  microcode_edge  17.06
    VDD  worst           19.75
    VSS  worst           19.31

That is 2.82% and 2.76%, with the worst points on the north edge between the
buffer groups (VDD at 67.7, 101.8 um, among the fetch group's input
registers), as the review of the plan expected (*Banting-disp design review*,
P2). The release's first placed floorplan read 20.3 mV in the same run and
19.4 mV in sign-off, so the grid was kept. Sign-off's power and IR items
could not run on the placed floorplan: they stop with "extraction found no
routed net" (run ``signoff_ir_fp``, 1,320 s). They were run instead on the same
floorplan routed (t1 routed to the end, ``-D stage=plan_routed``), with the
result given below.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 50 14 28

   * - Trial
     - Change
     - Overflow
     - Reading
   * - t1
     - the plan: release's arrangement, 10 um gap under the west buffer
       group, rename pins from the middle of the microcode row to the
       completion table, fetch pins over the whole north edge, density 0.65
     - 329, then 287
     - all horizontal, in a column at x 40 to 68 um from the south edge to the
       north, worst in the band under the microcode pair 2/3 (52 edges in one
       10 um square); detailed routing of it ended with 0 violations
   * - t2
     - gap 4 um, so that the band under the microcode row grows from 17.8 to
       23.8 um
     - 1,599, then 1,494
     - the column spreads over the whole height; the gap's rows were where
       the buffer channels drain; not kept
   * - t3
     - rename span from 0.7 of the microcode row
     - 923, then 815
     - not kept
   * - t4
     - density 0.70
     - 831, then 789
     - not kept
   * - t6
     - density 0.62
     - 427, then 336
     - not kept alone
   * - t7
     - density cap of 45% in the band under the microcode row, density 0.62
     - 311, then 176
     - first attempt at the band; needs the caps off before detailed
       placement (DPL-0033 on the tap and end cells under them, as in the
       release's trial r5), which ``flow/compact/gplace.tcl`` now does
   * - t10
     - rename span to the middle of the completion table, without the cap
     - 404, then 319
     - the decode lanes still sit in the band (lanes 0, 1, 4 and 6 centred at
       y 20 to 22 um), pulled towards the sequencer and the output register
   * - t12
     - t7 and t10 together
     - 137, then 133
     - the lanes move to the middle (x 88 to 98 um, y 40 to 69 um) and the
       band is clear; the column stays at x 48 to 60 um over the west buffer
       group, where fetch bits cross ``gen_ibuf_ram[3]`` on M6 to the input
       register and back to the write pins
   * - t14
     - t12 with each buffer pair's fetch pins over its pin channel
     - 102, then 66
     - the input register's last bits move into the channels and the top of
       the column clears; density 0.65 gave the same database (t16)
   * - t17
     - t14 with a 50% cap on the rows between the microcode row and the west
       buffer group
     - 107, then 56
     - kept (commit 5db7a07)
   * - t8, t11, t13, t18
     - other cap levels (35%, 40%) and combinations
     - 296 to 503 final
     - not kept

The cap levels are the lowest that left the band room for its own cells (the
ring station, the reset synchronizers, the clock entry and the sequencer, about
20% of its area). At 35% the placer moved cells back in elsewhere (t11).

Overflow left
-------------

The layout kept (the build of 5db7a07, the same database as t17) ends global
routing with 56 gcell edges one track over the adjusted capacity, all
horizontal and all with free tracks::

    [INFO GRT-9010] 56 gcell edges exceed the adjusted capacity by 56 tracks; all have free tracks.

The congestion report lists 55 of them. By place (gcell squares of 4 um), with
the cells that the nets over them connect:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Place (um)
     - Edges
     - Cause
   * - x 60 to 64, y 24 to 64, the east side of ``gen_ucode_ram[2]``
     - 7
     - 29 nets of the microcode pair 2/3's pins, whose wires leave the
       channel westward over the macro on M6, the only horizontal layer above
       it, at half share beside the straps
   * - x 88 to 92, y 24 to 64, the east side of ``gen_ucode_ram[3]``
     - 16
     - decode lane nets between the middle and the sequencer, over the macro
       on M6
   * - x 48 to 56 and 80 to 92, y 64 to 72, the rows above the microcode
       row
     - 26
     - buffer read data of the west group (``gen_ibuf_ram``) into the row
       registers (``u_rows.instr_q``) and the lanes, through the 10 um gap
   * - elsewhere
     - 6
     - single edges

Every edge is one track over, and detailed routing ends with 0 violations.
Closing the first two would take more M6 over the microcode row, which the
grid needs for the IR drop. The third is the gap that t2 showed cannot shrink,
and it cannot grow without taking the band under the microcode row.
