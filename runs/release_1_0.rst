Release 1.0
===========

Release 1.0 is commit 55325a9. It was cloned into an empty
folder with ``build/`` linked to an empty cache folder, and two commands ran
there one after the other, at 8 threads on the 15-core build machine:

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Command
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 34 min 39 s
     - every stage from the committed files to the GDS, the sign-off command
       (SIGNOFF OPEN) and the eight own checks (all pass); exit 0
   * - ``make handoff``
     - 1 min 53 s
     - the hand-off views and their five own checks (all pass); exit 0

The final DEF has the same sha256 (``209ca675d5a9...``) as the layout of run
r14 in the run record *Outline closure*, so the figures there and in the README
are this run's. Commit 55325a9 changes no input of the layout since r14, and
``runs/signoff.csv`` holds the figures that ``--record`` wrote.

Sign-off
--------

The verdict is SIGNOFF OPEN: 26 checks pass, two items are open from the
pending list, and the rest do not apply to a flat block. The block is **not
signed off**.

::

    PASS  slack        42 of 42 items passed, 255 s
    OPEN  routing      5 of 6 items passed, 258 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias. [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1483 s
    PASS  gatesim      24 of 24 items passed, 1623 s
    PASS  mutants      2 of 2 items passed, 1637 s
    PASS  power        4 of 4 items passed, 1699 s
    PASS  ir           2 of 2 items passed, 1810 s
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_ops_per_kcycle=5000 bench_latency_cycles=6 synth_cells=28954 die_area_um2=21191
             core_area_um2=19919 cell_area_um2=5066.6 wire_length_um=3.5037e+05 power_mw=50.725
             period_ns=1.111 setup_slack_ns=0.033857 hold_slack_ns=0.007246
    SIGNOFF OPEN banting_disp (not signed off): 26 passed; open: routing, goals; not applicable:
             frozen, antenna, rebuilt, levels, faults, record

The two open items, with their reasons in ``signoff/pending``:

- ``routing:rules``: the router checker stops on the derived technology
  (DRT-0233, the kit's V9 keeps no via once M9 is gone), also when given the
  final database instead of the DEF. ``make check-routing`` stands in.
- ``goals:die_aspect``: the locked goal's formula reads figures ``width_um``
  and ``height_um``, which the command does not measure. ``make
  floorplan-check`` holds the die's area and aspect in its place.

Own checks
----------

::

    floorplan check: 12 passed, 0 failed, 0 open
    == reset paths: 8 flops with a clear, 0 misses
    removed layers: 0 shapes on M8, M9, V7 and V8 in banting_disp
    router rule check: 0 markers on M1 to M7
    PASS: port skew clk at slow: 7.7 ps from the mean at u_fetch_in.in_predecode[59]$_DFF_P_/CLK, limit 30.0 ps
    PASS: port skew clk at fast: 13.0 ps from the mean at u_activity.fetch_flag_q$_DFF_P_/CLK, limit 30.0 ps
    PASS: scan shift: 16 chains, every scan_out matched its scan_in after the listed length
    PASS: idle power: 0.839 mW idle against 14.720 mW at full load, 5.7% (limit 15%)
    PASS: SLVT share 6.2% of standard cells (limit 25%)

The floorplan check holds utilization (52.1% at global placement), the die's
area and aspect (21,191 um2, 1.572), the macros, halos, pins, supply pins,
layers and scan chains. ``make check-clocks`` also reports the macro clock lead,
40.9 to 50.1 ps at FF and 61.6 to 84.6 ps at SS, which meets the specification's
40 to 50 ps at FF only, as before.

Hand-off views
--------------

``make handoff`` wrote 182 MB to ``build/handoff``, with the kit's cell models
for the simulation netlist in ``cells/``:

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - View
     - Size (bytes)
     - Note
   * - ``banting_disp.gds``
     - 58,973,472
     - merged with the cell and macro layouts
   * - ``banting_disp.lef``
     - 211,943
     - 1,339 pins in the team's order
   * - ``banting_disp.v``
     - 4,515,783
     - final netlist with scan
   * - ``banting_disp_sim.f``
     - 555
     - netlist, cell models and macro models for simulation
   * - ``banting_disp_func_slow.lib``, ``_func_fast.lib``
     - 3,784,747, 3,846,837
     - functional mode, each corner in its own session
   * - ``banting_disp_shift_slow.lib``, ``_shift_fast.lib``
     - 3,786,712, 3,848,548
     - scan shift
   * - ``banting_disp_slow.spef``, ``_fast.spef``
     - 53,785,325 each
     - one set of RC rules serves both corners
   * - ``banting_disp_func_slow.sdc`` and the three others
     - 387,433 to 388,752
     - plain numbers, read without the sign-off installation
   * - ``reports/timing_*.rpt`` (4), ``reports/ir_VDD.rpt``, ``ir_VSS.rpt``
     - 24,810 to 25,866; 1,021 and 1,067
     - setup and hold per mode and corner; static drop per rail
   * - ``scan_chains.tsv``
     - 254,650
     - 5,701 flops in 16 chains
   * - ``derive_tech.tcl``
     - 4,633
     - the technology derivation, with its usage line

Its own checks passed: no shape on M8, M9, V7 or V8 in the GDS; every LEF pin
with the layout's shapes, direction and edge, in port order; nothing in the LEF
above M7; the four Liberty views with the netlist's 1,337 signal ports and
their directions; and the four constraint files read in plain OpenSTA, with
worst slacks of 24.6 and 26.2 ps (functional, slow), 234.9 and 7.1 ps
(functional, fast), and 27.8 and 9.2 ps of hold in shift (slow and fast).

Not run
-------

The testbench's 6- and 7-lane runs (``make lane-count``) and the protocol
models (``make model``) are outside ``make signoff`` and did not run here; the
lane table in the specification comes from commit 19692c0. CI (``.ci/run``)
passed on a clean clone of 0cb066d in 965 s, whose checked files equal those
of 55325a9. No chip-level use of the views was run.
