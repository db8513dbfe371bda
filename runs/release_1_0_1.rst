Release 1.0.1
=============

Release 1.0.1 is commit 7356a76. It is the layout of release 1.0 with the
locked die aspect goal corrected to read the figures that sign-off measures
(``die_width_um / die_height_um``). The design, the flow and the layout are
unchanged. Since release 1.0 the testbench also checks that the rename, commit
and ring outputs hold while they are not valid, ``make signoff`` runs the new
gate enable check among its own checks, and the landing checks run the
testbench beside the layout steps.

The commit was cloned into an empty folder with ``build/`` linked to an empty
cache folder, and two commands ran there one after the other, at 8 threads on
the 15-core build machine. Other runs shared the machine during the first
command, so its wall time is longer than it would be alone.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Command
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 44 min 9 s
     - every stage from the committed files to the GDS, the sign-off command
       (SIGNOFF OPEN) and the nine own checks (all pass); exit 0
   * - ``make handoff``
     - 1 min 57 s
     - the hand-off views and their five own checks (all pass); exit 0

The final DEF has the same sha256 (``209ca675d5a9...``) as the layouts of
release 1.0 and of run r14 in the run record *Outline closure*.
``runs/signoff.csv`` holds the figures that ``--record`` wrote. They equal
those of release 1.0, with ``die_aspect`` added.

Sign-off
--------

The verdict is SIGNOFF OPEN: 27 checks pass, the router rule item is open from
the pending list, and the rest do not apply to a flat block. The goals group
passes all four goals, with a die aspect of 1.5721. The block is **not signed
off**.

::

    OPEN  routing      5 of 6 items passed, 404 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias. [open: tool: ...]
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_ops_per_kcycle=5000 bench_measure_start_ns=365 bench_measure_end_ns=4809
             bench_latency_cycles=6 synth_cells=28954 die_area_um2=21191 core_area_um2=19919
             cell_area_um2=5066.6 wire_length_um=3.5037e+05 power_mw=50.725 period_ns=1.111
             setup_slack_ns=0.033857 hold_slack_ns=0.007246 timed_endpoints=26702 exceptions=8
             excepted_endpoints=1232 max_delays_ns=11.111 die_aspect=1.5721
    SIGNOFF OPEN banting_disp (not signed off): 27 passed; open: routing; not applicable: frozen,
             antenna, rebuilt, levels, faults, record

The open item, with its reason in ``signoff/pending``, is ``routing:rules``:
the router checker stops on the derived technology (DRT-0233, the kit's V9
keeps no via once M9 is gone). It was tried again on this layout with the same
stop. ``make check-routing`` stands in.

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
    PASS rtl: GATE 76 checks, 0 misses, 75 groups, 75 commits, 2023 cycles
    PASS synth: GATE 76 checks, 0 misses, 75 groups, 75 commits, 2023 cycles
    PASS final: GATE 76 checks, 0 misses, 75 groups, 75 commits, 2023 cycles

The floorplan check still holds the die's area and aspect (21,191 um2, 1.572),
which sign-off's goals now judge too. ``make check-clocks`` reports the macro
clock lead at 40.9 to 50.1 ps at FF and 61.6 to 84.6 ps at SS, which meets the
specification's 40 to 50 ps at FF only, as before.

Hand-off views
--------------

``make handoff`` wrote the same 182 MB of views as for release 1.0 (the
run record *Release 1.0*, Hand-off views), and its five own checks passed. The
plain constraint files read in OpenSTA with worst slacks of 24.6 and 26.2 ps
(functional, slow), 234.9 and 7.1 ps (functional, fast), and 27.8 and 9.2 ps
of hold in shift (slow and fast).

Not run
-------

CI (``.ci/run``) passed on a clean clone of cd4bcb8 in 1,240 s while other
runs shared the machine, and on a clean clone of e59496b (release 1.1, which
holds every checked file of 1.0.1 unchanged) in 1,042 s alone.

``make lane-count``, ``make model``, ``make prove-variants`` and ``make
check-cases`` are outside ``make signoff`` and did not run here. The cases ran
at 8e67d6b on a copy of the same layout (run record *Own checks on damaged
inputs*). No chip-level use of the views was run.
