Own checks on damaged inputs
============================

Every own check of the project has to be seen failing on a bad input. Until
now the bad inputs were made by hand for each run record and not kept. The damages now stand in ``tests/cases``, one folder per check, as a
short recipe (layout script, sed or awk script, KLayout Python edit or RTL
patch) that makes the damaged copy under ``build/cases`` when the case runs.
``make check-cases`` makes each copy, points the check at it through the
check's own input variable and passes only if the check fails with its
expected failure line. A check that passes, or stops without that line,
fails the target.

How it was run
--------------

We ran ``make check-cases NUM_CORES=4`` at commit 8e67d6b on a copy of the
release build folder. Its stage digests matched the sources of that commit,
so no stage ran again. The hand-off views in it name the layout run
``930d609-modified`` in their headers. All 14 cases ran in 234 s.

Two checks needed a variable for their input, with the built file as the
default: ``floorplan-check`` reads ``FLOORPLAN_CHECK_DESIGN`` (and writes its
log under ``FLOORPLAN_CHECK_LOG``, so a case does not overwrite the flow's
``check_floorplan.log``), and ``check-layers`` reads ``FINAL_GDS``. The others
already had one (``FINAL_NETLIST``, ``FINAL_ODB``, ``SCAN_CHAINS``,
``RESET_NETLIST``, ``HANDOFF_DIR``, and ``RTL_FILES`` with ``TB_DIR`` for
``lane-count``). Each case also gets its own ``CHECKS_DIR``, and the hand-off
cases get a folder of links to the views with one view replaced, so no case
writes into the build's own check results or hand-off folder.

Results
-------

The built inputs were checked too, with the same Makefile and check scripts
(``lane-count`` at 197c138). Every check passed on them and failed on its
damaged copy.

.. list-table::
   :header-rows: 1
   :widths: 16 30 20 34

   * - Check
     - Damage
     - Built input
     - Damaged copy (first failure line)
   * - ``floorplan-check``
     - ``gen_ucode_ram[1]`` 5 um east in the global placement database
     - 12 passed, 0 failed
     - ``FAIL: gen_ucode_ram\[0\]... and gen_ucode_ram\[1\]... do not face
       each other across an 8 to 14 um channel``
   * - ``check-reset-paths``
     - ``rst_n`` on the D pin of ``u_rst_core.stage_n``, in the synthesized
       netlist
     - PASS, 8 clear flops
     - ``MISS rst_n reaches u_rst_core.stage_n$_DFF_P_/D``
   * - ``check-scan``
     - Last flop of chain 7 listed as the first of chain 8
     - PASS, 16 chains
     - ``FAIL: scan shift: chain 7: 1789 scan_out mismatches, 0 misplaced
       flops``
   * - ``check-idle-power``
     - SE of the six root clock gates tied high in the final netlist
     - PASS, 5.7%
     - ``FAIL: idle power: 9.858 mW idle against 14.981 mW at full load,
       65.8% (limit 15%)``
   * - ``check-clocks``
     - Port flop ``u_activity.fetch_flag_q`` clocked from the ``clk`` port
       in the final database
     - PASS, 7.7 ps (SS), 13.0 ps (FF)
     - ``FAIL: port skew clk at slow: 252.7 ps from the mean at
       u_activity.fetch_flag_q$_DFF_P_/CLK, limit 30.0 ps``
   * - ``check-routing``
     - A 5 um piece of VDD on M3 across the middle of the core
     - 0 markers
     - ``router rule check: 23 markers on M1 to M7``
   * - ``check-layers``
     - A 2 x 1 um box on M8 (80/0) in the final GDS
     - 0 shapes
     - ``FAIL: 1 shapes on M8 (80/0)``
   * - ``check-vt``
     - Every LVT cell of the final netlist swapped for its SLVT twin
     - PASS, 6.2%
     - ``FAIL: SLVT share 100.0% of standard cells (limit 25%)``
   * - ``check-handoff-layers``
     - A 1 x 1 um box on V7 (75/0) in the hand-off GDS
     - 0 shapes
     - ``FAIL: 1 shapes on V7 (75/0)``
   * - ``check-abstract-pins``
     - ``fetch_valid`` 48 nm east in the abstract
     - PASS
     - ``FAIL: fetch_valid: abstract shapes [('M7', (75120, 115900, 75152,
       116100))], layout shapes [('M7', (75072, 115900, 75104, 116100))]``
   * - ``check-abstract-layers``
     - An M8 rectangle in the abstract's obstructions
     - PASS
     - ``FAIL: M8 is above M7: ['obstruction']``
   * - ``check-model-pins``
     - ``rename_credit`` made an output in the func slow model
     - PASS, 1,337 pins in each model
     - ``FAIL: ...banting_disp_func_slow.lib: rename_credit is an input of the
       netlist and an output of the model``
   * - ``check-handoff-sdc``
     - Func slow file with the first ``clk`` input delay left as a call of
       the sign-off helper, shift fast file with a load on ``fetch_ready_q``
     - PASS, all four files
     - ``FAIL: ...banting_disp_func_slow.sdc: set_input_delay
       [at_mean_arrival clk] ...``, then ``invalid command name
       "at_mean_arrival"`` and ``Warning 366: ... port 'fetch_ready_q' not
       found``
   * - ``lane-count``
     - RTL whose cracked address update writes RB instead of RA
     - table as in *Decode lane count and throughput*, 13 s
     - ``FAIL: 6.cracked.1: see .../6.cracked.1.log.run`` (all 18 runs, the
       model's ``group differs from the stream`` at cycle 36 to 38)

On the outline of the release the moved microcode macro also overlaps
``gen_ucode_ram[2]``, and the check reports that first. The halo miss of the
first floorplan (*First placed floorplan and IR run*) does not show.

We also saw the target's other verdicts once each. A copy of the netlist
left as built gave ``check-vt PASSED on the damaged copy``. A missing
netlist, a missing hand-off folder and a layout tool replaced by ``false``
gave ``NOT RUN: the damaged copy was not made``, and a missing SPEF for
``check-clocks`` gave ``NOT RUN: exit 2 without its failure line``. Each of
the five failed its case.

Not covered
-----------

- ``lane-count`` holds no limit on throughput, so no figure can fail it. It
  fails only when a run fails the testbench or prints no window, and its case
  is therefore an RTL fault that the testbench catches.
- ``check-clocks`` fails only on port skew. The macro clock lead is printed
  against its 40 to 50 ps but never judged, so no input can fail the check
  for it.
- Each check has one case. The second scan damage of *Scan shift through
  every chain* (two flops' names swapped in the netlist) and the IR report checks
  of ``make handoff``, which have no target of their own, were not made into
  cases.
- The 14 cases ran on one build. A new layout can move the names and places
  that the recipes use (the ``u_rst_core`` stage flop, the port flop of
  ``check-clocks``, the middle of the core). A sed or awk recipe that finds
  nothing to edit then shows up as a check that passes, and a layout script
  as a copy that is not made.
