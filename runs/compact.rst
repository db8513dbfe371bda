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
database, so the figures do not depend on the thread count. A change of one
setting moves every cell, though, so a single trial is a coarse reading: t1
and t6 differ only in the placement density and end at 287 and 336 edges.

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
routed net" (run ``signoff_ir_fp``, 1,320 s). They were run instead on the
same floorplan routed to its final stage (t1, ``-D stage=plan_final``; a
first try on the routed database before the final stage stopped because 68
macro clock cells had no supply connection yet)::

    PASS  ir           2 of 2 items passed, 2010 s
    drop/VDD pass 2.8721 % (at most 3), 20.1 mV at clkbuf_2_0_0__06747_ (71.928, 49.95)
    drop/VSS pass 2.8607 % (at most 3), 20 mV at macroclk_gen_ucode_ram3 (72.036, 62.64)

Both worst points lie in the pin channel of the microcode pair 2/3, the load
that stands furthest from the west edge, as in the release. The final layout
reads 2.90% and 2.88% (below), with the VDD point moved to the pin channel of
``gen_ibuf_ram[4]`` and ``[5]`` on the north edge, where the fetch input
registers of slots 4 and 5 now stand.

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

Final layout
------------

The build of 5db7a07 (the t17 settings) went to GDS in 2 min 43 s at 8
threads. The ECO stage on the routed database found nothing to repair::

    eco: setup 29.1 ps, hold 6.7 ps, 0 slew and 0 capacitance violations
    eco: nothing to repair

A full sign-off run on it (``signoff_full1``, 59 min 41 s alone on the
machine, 5.3 GB at most in one process) passed every check but the router
rule item, which stopped on DRT-0233 as on both releases, and the record
item, which needs the first recorded run::

    PASS  slack        42 of 42 items passed, 321 s
    PASS  lvs          7 of 7 items passed, 370 s
    PASS  drc          3 of 3 items passed, 2143 s
    PASS  gatesim      24 of 24 items passed, 2273 s
    PASS  mutants      2 of 2 items passed, 3153 s
    PASS  power        4 of 4 items passed, 3453 s
    PASS  ir           2 of 2 items passed, 3562 s
            drop/VDD pass 2.9001 % (at most 3), 20.3 mV at hold5095 (117.099, 99.09)
            drop/VSS pass 2.8831 % (at most 3), 20.2 mV at clkdelay_trunk4407 (72.036, 36.72)
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... die_area_um2=17075 core_area_um2=15936 cell_area_um2=5067 wire_length_um=3.4307e+05
             power_mw=50.786 period_ns=1.111 setup_slack_ns=0.032955 hold_slack_ns=0.00641 ...

The worst setup path at SS runs from ``flush_tag[1]`` (555 ps input budget)
through the flush compare into ``u_gct.entry_free``, at +33.0 ps. The
group-rule loop follows at +38.4 ps (``u_former.oldest_q[1]`` to
``u_ibuf_ctrl.rows_used_q[2]``). In release 1.1 the loop's worst path passed
four gates of the ECO's patch (+15.5 ps); here synthesis builds the loop with
the control term from the start. Hold is worst at FF, +6.4 ps from
``u_rows.instr_q[3][123]`` to ``u_rows.instr_q[2][123]``, a row register
loaded from the next row.

Rebuilt from the committed flow after a comment-only change of
``flow/compact/config.mk``, the final DEF was the same (sha256
``f091bec91613``), so the flow repeats exactly.

The own checks on the final layout (``make own-checks-compact``, 146 s) all
passed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Floorplan, global placement
     - 12 passed: utilization 65.1% (4,749 um2 of cells, 5,618 um2 of
       macros), die 17,075 um2 at 1.572
   * - Floorplan, final layout
     - 12 passed, utilization not judged (not the starting figure); no cell
       in the 17 halos and keep-outs
   * - Reset paths, removed layers, router rules
     - pass; 0 shapes on M8, M9, V7, V8; 0 markers on M1 to M7
   * - Clocks
     - port skew 11.1 ps at SS and 8.8 ps at FF; macro lead at FF 41.4 to
       50.4 ps (``gen_ibuf_ram[2]``, 0.4 ps over the window), at SS 62.2 to
       84.9 ps
   * - Scan shift
     - 16 chains (15 of 359 or 360 flops on ``clk``, one of 309 on
       ``ring_clk``) shift
   * - Idle power
     - 0.826 mW idle against 14.829 mW at full load, 5.6%
   * - Vt mix
     - SLVT 6.5% of 36,241 cells
   * - Gate enables
     - 76 checks, 0 misses, on the RTL, the synthesized and the final netlist
   * - Four-state reset run
     - pass on the final netlist

The hand-off views (``make compact-handoff``) passed their own checks: 0
shapes on the removed layers, 1,339 abstract pins in port order with the
layout's shapes (394 north, 514 south, 352 east, 77 west), nothing above M7,
four timing models with the netlist's 1,337 signal ports, and the four
constraint files read in plain OpenSTA (setup +30.1 ps at SS, hold +6.7 ps at
FF in the functional mode).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (ECO on 1.0.1)
     - Release 1.2
   * - Die, core
     - 21,191 um2, 19,919 um2
     - 17,075 um2, 15,936 um2
   * - Starting utilization
     - 52.1%
     - 65.1%
   * - Setup at SS (WNS), TNS
     - +15.5 ps, 0
     - +33.0 ps, 0
   * - Hold at FF, at SS
     - +7.3 ps, +26.1 ps
     - +6.4 ps, +20.6 ps
   * - Global routing overflow before detailed routing
     - 4 edges
     - 56 edges
   * - Detailed routing violations, DRC
     - 0, pass
     - 0, pass
   * - IR drop VDD, VSS
     - 2.78%, 2.71%
     - 2.90%, 2.88%
   * - Power at the sustained workload
     - 50.73 mW
     - 50.79 mW
   * - Wire length (sign-off)
     - 350,917 um
     - 343,070 um
   * - Cells, cell area
     - 36,299, 5,075 um2
     - 36,241, 5,067 um2

The recorded run
----------------

A clean clone at 62c87fb ran ``make signoff SIGNOFF_FLAGS=--record``. It
built every layout from the committed files (release 1.0.1, the serialize ECO
on it, and the derivative), then started the three sign-off runs side by
side, each followed by its own checks. CI was running on the machine at the
same time, and ten minutes into the runs the kernel ran out of memory and stopped the
serialize run (``Killed signoff run signoff/banting_disp_serialize.toml``, an
out-of-memory kill of its 5.6 GB process). The other two ran to the end, and
the whole command took 92 min and exited with 2 for the stopped run. ``make
serialize-signoff SIGNOFF_FLAGS=--record`` then ran again in the same clone,
alone beside nothing but the hand-off views. ``make signoff`` now runs two
sign-off runs at a time (79a7fa3).

The three final DEFs of the clean build are those of the earlier builds:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Build
     - Final DEF sha256
     - Same as
   * - Release 1.0.1
     - ``209ca675d5a9``
     - releases 1.0 and 1.0.1
   * - Release 1.1
     - ``8f1861e0d201``
     - the recorded build of release 1.1
   * - Release 1.2
     - ``f091bec91613``
     - the build of 5db7a07 above

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Release 1.2
   * - Verdict
     - SIGNOFF OPEN, 27 passed, router rules open (tool)
     - SIGNOFF OPEN, 28 passed (frozen items kept), router rules open (tool)
     - SIGNOFF OPEN, 27 passed, router rules open (tool)
   * - Setup at SS, hold at FF, at SS
     - +33.9, +7.2, +26.1 ps
     - +15.5, +7.3, +26.1 ps
     - +33.0, +6.4, +20.6 ps
   * - IR drop (worst rail)
     - 2.78%
     - 2.78%
     - 2.90%
   * - Power, wire length
     - 50.72 mW, 350,372 um
     - 50.73 mW, 350,917 um
     - 50.79 mW, 343,073 um
   * - Own checks
     - all 11 passed, 117 s
     - all 11 passed, 160 s (rerun)
     - all 11 passed, 166 s

Some lines of the derivative's report::

    OPEN  routing      5 of 6 items passed, 1154 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias. [open: tool: ...]
    PASS  slack        42 of 42 items passed, 916 s
    PASS  drc          3 of 3 items passed, 3304 s
    PASS  gatesim      24 of 24 items passed, 4542 s
    PASS  ir           2 of 2 items passed, 4738 s
            drop/VDD pass 2.9001 % (at most 3), 20.3 mV at hold5095 (117.099, 99.09)
            drop/VSS pass 2.8831 % (at most 3), 20.2 mV at clkdelay_trunk4407 (72.036, 36.72)
    PASS  goals        6 of 6 items passed, 0 s
            die_area_um2 pass 17075 (at most 17100)

``make handoff-release`` and ``make compact-handoff`` in the same clone passed
their checks, and so did ``make serialize-handoff`` after the rerun. Release 1.1's goals came out as before (95 cells added, 0 moved, 180 nets rerouted), and its rerun took 61 min.

CI (``make ci``) on a clean clone of bbfdf90, alone on the machine, passed
its 10 steps in 910 s, the derivative's two new steps included
(``compact-early`` 261 s, ``compact-floorplan-check`` 4 s). An earlier run at
62c87fb, beside the record run, passed in 1,726 s.

What was not run
----------------

- The derivative's testbench runs are sign-off's (Verilator, gate-level
  simulation, coverage and mutants). The simulator did not run the 1.1
  testbench on the derivative.
- ``make check-cases`` was not run on the derivative's layout. Each own check
  was seen to fail on its damaged input on the release's build.
- No own equivalence run (``make equivalence``) on the derivative: sign-off's
  equivalence item proves its final netlist against the patched RTL.
- The proof of release 1.1 with the control held at 0 (``make
  serialize-control-zero``) was not tried again.
- The grid was not changed for more IR margin, and the macro clock windows of
  the clock tree script were not tuned for the derivative's west buffer pair.
