Outline closure
===============

RTL freeze fixed the outline at 52% starting utilization and about 1.6:1. With
4,741 um2 of cells and 5,618 um2 of macros at the floorplan, that is a core of
178.20 x 111.78 um, 6% narrower and 7% lower than the earlier 190.08 x 119.88 um
at 45.5%. The earlier column of buffer group and microcode pairs (118 um) no
longer fits the height, so the macros were arranged anew. This record covers
the trial layouts that settled the arrangement, each built by ``make`` to GDS
at 8 threads, and the sign-off items that judged them.

Trial layouts
-------------

Each row changes one thing from the row above, unless it says otherwise.
Global routing overflow counts the gcell edges over the adjusted capacity,
first after the initial routing and then in the last incremental routing
before detailed routing (all had free tracks left, and detailed routing ended
with 0 violations in every run that reached it).

.. list-table::
   :header-rows: 1
   :widths: 6 44 16 34

   * - Run
     - Change
     - Overflow
     - Result
   * - r1
     - one buffer row along the north edge, microcode store as two stacked
       pairs in the north-west corner, completion table as two stacked pairs
       on the east edge under the buffer row, place density 0.6
     - 25
     - sign-off setup +26.0 ps at SS, hold +4.6 ps at FF; the overflow sits
       on M6 over the table's mirrored macros, which its record data cross
       both ways
   * - r2
     - completion table as one row in the south-east corner
     - 8
     - 5 over ``gen_gct_ram[0]`` at its pin edge, 3 in the middle of the
       south band
   * - r3
     - 100 rounds of congestion repair instead of 30
     - 8
     - the router stopped after 7 rounds either way; not kept
   * - r4
     - completion table halfway up the east edge
     - 32
     - worse at the mouths of its channels; not kept
   * - r5
     - cells held to half density at every channel mouth
     - none
     - detailed placement stopped (DPL-0033): the partial blockages lay over
       tap cells; not kept
   * - r6
     - as r2, with a place density of 0.5 instead of the platform's 0.6
     - 3, then 1
     - the cells spread into the third of the rows that they had left empty
   * - r7
     - a 4 um routing strip under the completion table
     - 7, then 1
     - kept, for the bottom of its pin channels
   * - r8
     - 12 um pin channels in the completion table
     - 4, then 3
     - not kept
   * - r9
     - M6 straps of 1.088 um every 4.352 um (the same share)
     - 3, then 3
     - M6 capacity 136,399 to 176,132; sign-off setup +27.6 ps, hold
       +7.5 ps, but static drop 3.78% on VDD and 3.53% on VSS, and four
       ``scan_out`` ports without a buffer; the strap width is not in the
       kit's M6 width table, so it was not kept
   * - r10
     - buffer in the two north corners, microcode store as one row on the
       west edge 20 um over the south edge, M6 back to 0.544 um
     - 177, then 134
     - the rows under the store could not hold the crossbar and output
       register
   * - r11
     - microcode store 10 um under the west buffer group
     - 37, then 19
     - the band under the store holds the output register
   * - r12
     - rename pins from the middle of the microcode store instead of 12 um
       from the corner
     - 26, then 4
     - kept (commit 583a183); see below
   * - r13
     - place density 0.45
     - 31, then 25
     - not kept
   * - r15
     - fetch pins of each buffer group over that group, the group's own bits
       between the groups (review case R32)
     - 27, then 17
     - setup 3 ps lower in the ECO stage's timing; not kept

Static drop of the single buffer row
------------------------------------

Sign-off's IR item on r9::

    FAIL  ir           0 of 2 items passed, 1421 s
            fail drop/VDD: 3.7797 % (at most 3), 26.5 mV at input1225 (106.515, 110.43)
            fail drop/VSS: 3.5269 % (at most 3), 24.7 mV at macroclk_gen_ibuf_ram2 (106.596, 110.7)

The worst point is at the top edge over ``gen_ibuf_ram[2]`` and ``[3]``, whose
current has to cross 50 to 87 um of M6 from the nearer feed. The review of the
changed plan found the same case with a sheet model (*Banting-disp design
review*, R25). A model of the M6 and M7 sheets, written for this decision and
not kept, read 27.4 mV for r9, and for other arrangements:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Arrangement or grid
     - Model (mV)
     - Worst point
   * - r9 as built
     - 27.4
     - top edge, x 94
   * - r9 with M6 at 0.35 per net
     - 20.6
     - top edge
   * - r9 with M6 at 0.45 per net over the whole north band
     - 19.0
     - top edge
   * - buffer in the north corners, microcode row under the west group,
       table in the south-east corner (r11, r12)
     - 19.5
     - top edge between the buffer groups

More M6 for the grid would take the few horizontal tracks that the macros
leave, and M6 over only the buffer row (a grid for its macros) left the
channels between them at the old share and read 22 to 24 mV. The macros were
moved instead.

Final layout
------------

Run r14 rebuilt r12 from the committed flow (583a183, with the ECO stage of
34f2004, which found setup +24.4 ps and hold +7.1 ps in its own timing and
repaired nothing) and gave the same layout. ``make signoff`` on it passed 26
checks of the command; the router rule item stayed open (tool), the die aspect
goal stopped on its formula (both in ``signoff/pending``), and the record item
failed only because the outline had changed since the last record. Every own
check passed. Some report lines::

    PASS  slack        42 of 42 items passed, 285 s
    PASS  ir           2 of 2 items passed, 1827 s
    OPEN  routing      5 of 6 items passed, 263 s
    ERROR goals        3 of 4 items passed, 0 s
            error die_aspect: this run measured no figure width_um; ...
    figures: ... die_area_um2=21191 core_area_um2=19919 cell_area_um2=5066.6 ...
             power_mw=50.725 period_ns=1.111 setup_slack_ns=0.033857 hold_slack_ns=0.007246
    floorplan check: 12 passed, 0 failed, 0 open
    PASS: idle power: 0.839 mW idle against 14.720 mW at full load, 5.7% (limit 15%)
    PASS: SLVT share 6.2% of standard cells (limit 25%)
    PASS: scan shift: 16 chains, every scan_out matched its scan_in after the listed length

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Earlier outline (third full pass)
     - New outline (r14)
   * - Core, die
     - 190.08 x 119.88 um, 194.40 x 124.20 um
     - 178.20 x 111.78 um, 182.52 x 116.10 um
   * - Starting utilization
     - 45.5%
     - 52.1%
   * - Setup at SS, hold at FF
     - +25.4 ps, +5.0 ps
     - +33.9 ps, +7.2 ps
   * - Static drop VDD, VSS
     - 2.33%, 2.29%
     - 2.78%, 2.71%
   * - Power at the sustained workload
     - 50.35 mW
     - 50.73 mW
   * - Idle power of the cells
     - 5.8%
     - 5.7%
   * - SLVT share
     - 5.8% after synthesis
     - 6.2% of the final netlist
   * - Port skew at SS, FF
     - 7.3 ps, 6.2 ps
     - 7.7 ps, 13.0 ps
   * - Macro lead at FF
     - 42.6 to 48.5 ps
     - 40.9 to 50.1 ps
   * - Placed cells
     - about 35,300
     - 36,204
   * - Global routing overflow before detailed routing
     - 17
     - 4
   * - Detailed routing violations
     - 0
     - 0

What was not reached: global routing still ends with 4 single-track
overflows over the adjusted capacity (all with free tracks), after the trials
above, and the macro lead at SS stays at 61.6 to 84.6 ps, as before. The grid's
one-dimensional estimate was replaced by a sheet model for the decision, which
was written for it and not kept; sign-off's IR item is the figure of record.
