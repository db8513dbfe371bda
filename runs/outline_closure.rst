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
