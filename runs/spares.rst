Tape-out base
=============

Release 1.3 is release 1.1's function laid out from synthesis at release
1.0.1's outline, with the release's floorplan, pin and grid scripts and the
spare fabric placed after global placement (*Banting-disp tape-out base*).
Each trial below went from the floorplan to GDS with ``make spares`` at 8
threads, about four minutes a run, and was judged by the global-routing
overflow (gcell edges over the adjusted capacity after the last incremental
route before detailed routing, every one with free tracks left), by the ECO
stage's setup and hold on the routed layout with extracted wires, and by
``make check-spares`` on the final layout.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 10 10 12 12

   * - Run
     - Change
     - Clusters, cells
     - Overflow
     - Setup, hold (ps)
     - Reach check
     - Overflow at a spare
   * - s1
     - grid at 14 um, fill to 14 um, one flop a cluster (eada25d)
     - 123, 1,486
     - 24, 20
     - 29.0, 6.7
     - 13 registers short (16 gates, 1 flop)
     - not measured
   * - s2
     - grid and fill at 13 um, two flops at the ring, commit, trunk and
       ring clock clusters, and 45% density caps on the microcode pin
       channels, the band under the store and the rows under the fourth
       buffer macro
     - 137, 1,658
     - 72, 25
     - 17.0, 7.3
     - not run
     - not measured
   * - s3
     - s2 without the caps (6042750)
     - 140, 1,694
     - 33, 26
     - 19.8, 5.3
     - pass
     - not measured
   * - s4
     - repair after the tree to a 20 ps setup margin, and fill clusters clear
       of the overflow gcells before any other choice
     - 139, 1,682
     - 34, 18
     - 32.4, 8.3
     - 2 registers short (18 and 19 gates)
     - one gcell 0.73 um from a fill cluster
   * - s5
     - channel clusters with the whole class (20 gates, 2 flops), and the
       mouth of the second buffer pair's channel kept clear (ea3ae77)
     - 135, 1,722
     - 16, 11
     - 39.3, 7.3
     - pass
     - none within 1 um (nearest 3.7 um)
   * - s6
     - s5, and every grid or fill cluster that no register needs taken out
       again
     - 132, 1,686
     - 33, 19
     - 37.0, 7.9
     - not run
     - not measured

The overflow column gives the first global route and the last incremental
route before detailed routing. Detailed routing ended with 0 violations in
every trial.

s1 missed the reach check on the final layout. Its fill worked to 14 um at
cluster centres, and legalization, the clock tree and repair moved registers
and spares so that 13 registers had only 16 to 19 gates or one flop within
15 um, the worst at the far end of the first buffer channel. The reach for
the fill went to 13 um and the grid to 13 um.

s2 tried the compact derivative's cure for its band overflow, density caps
of 45% on the places where release 1.0.1 had overflowed. Here it moved the
channel logic east of the microcode store and over its east edge, where the
first global route overflowed on 72 edges, and setup fell to 17.0 ps. The
caps came out again (s3).

In s3 the worst path was the flush compare into ``u_gct.entry_free``, a port
path from ``flush_tag`` with 555 ps of input delay, at 12.5 ps in the
placement estimate. The flush cluster stands beside it, and the repair after
the tree had stopped at 4 ps of estimated slack because it works to a 0 ps
margin. With a 20 ps margin (s4) the routed setup rose from 19.8 to 32.4 ps.
s4 also made the fill choose a point clear of the overflow gcells before any
other, and still left one overflowing gcell at the mouth of the second buffer
pair's channel 0.73 um from a fill cluster (also seen in s1 at 2.8 um from a
grid cluster), and two registers at the far end of the first buffer channel
short of the class by one or two gates.

s5 gave each channel cluster the whole class, because a register at a
channel's far end has no other cluster in reach through the channel walls,
and added that channel mouth to the places the fabric keeps clear of. It met
every check and was kept.

s6 took out again every grid or fill cluster whose registers keep the class
without it. Only 3 of 118 went, so the fabric is close to the least that the
class allows at this reach, and the overflow moved from 11 to 19 edges with
36 fewer cells. It was not kept. Like the compact trials, it shows that a
small change moves every cell and the overflow count by several edges.

Overflow left
-------------

The final layout (s5, and the recorded run, which gave the same DEF) keeps 11
edges, one track each over the adjusted capacity with free tracks left. The
list comes from ``scripts/overflow_sites.py`` on the last congestion report
and the spare map::

       gcell centre (um)  nearest spare              cluster  region    distance
    (  64.69,   15.11)  spare_c020_flop_0          c020     grid        7.79 um
    (  70.40,   16.25)  spare_c105_flop_0          c105     fill        9.57 um
    (  83.50,   17.39)  spare_c030_tie_0           c030     grid        4.76 um
    (  72.67,   20.23)  spare_c096_inv_1           c096     fill        4.48 um
    (  64.12,   39.05)  spare_c016_oai21_0         c016     channel     4.94 um
    (  64.12,   41.33)  spare_c016_oai21_0         c016     channel     7.22 um
    (  64.12,   43.61)  spare_c047_buf_0           c047     grid        7.96 um
    (  64.12,   52.16)  spare_c111_buf_0           c111     fill        3.68 um
    (  64.12,   54.44)  spare_c111_tie_0           c111     fill        3.89 um
    (  51.02,   81.80)  spare_c101_flop_0          c101     fill        3.94 um
    (  49.31,   85.78)  spare_c101_flop_0          c101     fill        6.22 um
    overflow sites PASS: 11 overflowing gcells, none within 1.0 um of a spare

Five edges lie in the gcell column over the east edge of ``gen_ucode_ram[2]``,
where its pins face the pin channel. Those gcells lie over the macro and have
a capacity of 3 or 4 tracks, and 4 or 5 of the macro's own pin nets pass
through each. Four lie in the band under the microcode store between x 64
and 84 um, where the crossbar's outputs run to the rename registers, and two
at the mouth of the second buffer pair's channel. Release 1.0.1 overflowed at
the same places: a fresh global route of its own routed-stage database reads
32 edges there (26 in its run before the incremental passes), and its flow
count of 4 is what its last incremental pass left. The drop-in holds the
macros and pins that cause these edges, so we left them, as review finding S7
expected. The aim of no more than 4 edges was not reached.

Against release 1.1
-------------------

Release 1.1 is the serialize ECO on release 1.0.1's routed layout, with the
same function. Figures of release 1.3 come from the recorded run below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (ECO)
     - Release 1.3
     - Source
   * - Setup at SS
     - +15.5 ps
     - +42.2 ps
     - sign-off
   * - Hold at FF, SS
     - +7.3, +26.1 ps
     - +7.3, +15.5 ps
     - sign-off
   * - Global routing overflow
     - 4 edges (release 1.0.1's)
     - 11 edges
     - flow reports
   * - Placed cells (taps and fill not counted)
     - 36,299
     - 37,864, of which 1,722 spares
     - final netlist
   * - Idle power
     - 5.7%
     - 5.5%, spares counted in
     - ``make check-idle-power``
   * - SLVT share
     - 6.3%
     - 8.6%
     - ``make check-vt``
   * - Static IR drop, VDD and VSS
     - 2.78%, 2.71%
     - 2.79%, 2.69% (estimate)
     - sign-off
   * - Macro clock lead at FF
     - 40.9 to 50.1 ps
     - 42.8 to 49.1 ps
     - ``make check-clocks``
   * - Port skew at SS, FF
     - 7.7, 12.9 ps
     - 8.0, 11.1 ps
     - ``make check-clocks``

The loop now comes from synthesis with the serialize term, so its worst path
at SS keeps 74 ps, against the four patch gates that release 1.1's loop path
passes. Setup is 8.3 ps better than release 1.0.1's +33.9 ps. The worst path
of the base is the flush compare, from ``flush_tag[1]`` (555 ps of input
delay) into ``u_gct.entry_free``. The SLVT share rose because repair worked to
a 20 ps setup margin, and hold at SS fell because the tree and repair differ
from the ECO's. Sign-off's power on the workload is 50.96 mW (50.73 mW for
release 1.1), and the worst IR points are the microcode store's clock cells
(``macroclk_gen_ucode_ram3`` at 72.0, 74.8 um).

The recorded run
----------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone at 6707575, with
``build`` linked to an empty folder, two sign-off runs at a time. It built
every layout from the committed files. The final DEFs were release 1.0.1's
with the digest 209ca675d5a9, release 1.1's ECO layout 8f1861e0d201 and
release 1.2's f091bec91613, as in their records, and release 1.3's
69de3552508b, the same as trial s5.

Two earlier starts of this record were stopped while they built. The sign-off
processes of the second outlived it, and when its folder was emptied and made
again they wrote their failure reports into the new run's ``build/ci/signoff``
and ``build/ci/signoff_compact``. Sign-off then refused those folders ("holds
files that signoff did not write"), so the runs of releases 1.0.1 and 1.2 did
not start, while releases 1.1 and 1.3 signed off and recorded. The two
folders were removed and ``make -j 2 signoff-release compact-signoff
SIGNOFF_FLAGS=--record`` ran in the same clone (63 min, exit 0). The exit status of
the first command was 2, for the two refused runs.

Sign-off of release 1.3 gave SIGNOFF OPEN, with the router rule item alone
open, as in ``signoff/pending``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 194 s
    PASS  bench        16 of 16 items passed, 1778 s
    PASS  coverage     3 of 3 items passed, 2092 s
    PASS  mutants      2 of 2 items passed, 2986 s
    PASS  gatesim      24 of 24 items passed, 3078 s
    PASS  equiv        6 of 6 items passed, 435 s
    PASS  frozen       4 of 4 items passed, 367 s
    PASS  macros       11 of 11 items passed, 422 s
    OPEN  routing      5 of 6 items passed, 509 s
    PASS  ir           2 of 2 items passed, 2394 s
    PASS  drc          3 of 3 items passed, 2425 s
    PASS  lvs          7 of 7 items passed, 614 s
    PASS  slack        42 of 42 items passed, 441 s
    PASS  clocks       16 of 16 items passed, 1541 s
    PASS  goals        5 of 5 items passed, 0 s
    slack setup/func/SS | 0.042186 ns (at least 0), flush_tag[1] to u_gct.entry_free$_DFF_P_/D
    slack hold/func/SS  | 0.015543 ns (at least 0), u_rename.rename_op[93]$_DFFE_PP_/QN to u_seq.rb_q[0]$_DFFE_PP_/SI
    ir drop/VDD         | 2.7869 % (at most 3), 19.5 mV at macroclk_gen_ucode_ram3 (72.036, 74.79)
    ir drop/VSS         | 2.6937 % (at most 3), 18.9 mV at macroclk_gen_ucode_ram3 (72.036, 74.52)
    frozen ports, pins, pin_order, outline | 0 changes each
    mutants all         | 90 % (at least 85), 27 of 30 caught
    mutants control     | 85 % (at least 70), 17 of 20 caught
    SIGNOFF OPEN banting_disp_spares (not signed off): 28 passed; open: routing

Hold at FF is +7.3 ps (``hold_slack_func_FF_ns`` in ``runs/signoff.csv``).
The other checks (size, rtl, structure, crossings, placement, grid, power,
corners, parasitics, electrical, sdc, constrained, exceptions) passed, and
antenna, rebuilt, levels, faults and record had nothing to judge. All 14 own
checks passed on the final layout (146 s)::

    passed: spare-map, floorplan-check, floorplan-check-final, check-reset-paths,
            check-layers, check-routing, check-clocks, check-scan,
            check-idle-power, check-vt, check-gate-enables, check-xcheck,
            check-spares, overflow-sites
    PASS: idle power: 0.825 mW idle against 14.954 mW at full load, 5.5%
          (limit 15%), spare cells included (6.966 uW idle, 150.737 uW at full load)
    PASS: SLVT share 8.6% of standard cells (limit 25%)
    PASS: port skew clk at slow: 8.0 ps, at fast: 11.1 ps (limit 30.0 ps)
    check-spares PASS: 1722 spares, 5722 registers

Release 1.1 signed off with its recorded figures (setup +15.5 ps, hold +7.3 ps,
IR 2.78%, 95 cells added, 0 moved, 180 nets rerouted, frozen items kept), and
its 11 own checks passed. In the second command releases 1.0.1 and 1.2 gave
SIGNOFF OPEN with the router rule item alone open (27 passed each), with the
figures of their records (setup +33.9 and +33.0 ps, hold +7.2 and +6.4 ps at
FF), and all 11 own checks passed on each. ``runs/signoff.csv`` gained the 18
figures of release 1.3, and the figures of the other three builds came out
unchanged.

``make handoff`` then passed in the same clone (8.5 min). It wrote the
base's views to ``build/handoff_spares`` with the spare map (1,722 spares in
135 clusters), and its abstract passed the comparison with release 1.0.1's::

    abstract against the reference: 1339 pins in the abstract, 1339 in the
    reference, SIZE 182.52 BY 116.1, obstructions on 11 layers against 11
    PASS: build/handoff_spares/banting_disp.lef has the size, pins, pin order,
    shapes and layers of build/handoff/banting_disp.lef, with 0 allowed
    differences

CI
--

CI now places the release, the compact derivative and the tape-out base. The
later builds' steps run beside the release's after the technology and the
macro views, and the base's floorplan check on its global placement runs
last, because it compares macros and rows with the release's global
placement. The first CI run on a clean clone failed that check, which then
read release 1.0.1's final DEF that CI does not build, and took 1,027 s. With
the release's global placement as the reference, ``.ci/run`` on a clean clone
of 06950f5 with nothing else on the machine passed in 15 min 4 s::

    passed: spares-early (265 s)
    passed: spares-floorplan-check (7 s)
    passed: signoff-bench (896 s from the start)
    13 passed, 0 failed in 896 s

What was not run
----------------

- The 1.1 testbench at 6 or 7 decode lanes.
- ``make check-cases`` ran in the record's clone after the hand-off, at
  c1c77c9, and all 19 cases on its list failed their check as they should
  (3 min). The list then lacked the four cases of ``make check-spares``, which
  it read before they were defined; that was fixed, and the four ran in the
  same clone and failed as they should, as did the moved macro and the spare
  flop missing from the map for the floorplan and scan checks, run with the
  base's variables.
- No chip-level use of the base's views, and no metal-only change on it.
- The spare stage figures come from trial insertions with estimated wires,
  not from a routed change.
