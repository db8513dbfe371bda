Own checks on every build
=========================

Until now the own checks ran in full only on release 1.0.1. Release 1.1 ran
seven of them, without the gate enable check, and the four-state reset run
covered the RTL alone. Every own check now runs on the final layout of each
build through ``make own-checks-release`` and ``make own-checks-serialize``,
which ``make signoff`` calls after each sign-off command. Each check runs in a
make of its own with the build's files, RTL and synthesis, and a failure does
not stop the others. The target fails at the end and names the failed checks.
Each build writes its results to its own folder (``build/checks`` and
``build/serialize/checks``).

Three checks are new to the list:

- ``check-xcheck`` runs the four-state testbench from all X through reset on
  the final netlist with the kit's cell models. It passes only on the
  testbench's own pass line, and stops at 25 us, ten times the run's length,
  because the testbench waits for ``fetch_ready`` without a limit.
- ``floorplan-check-final`` runs the floorplan check on the final layout. The
  halos and the keep-out strip are judged there, since every cell stands on a
  row. The utilization is printed as the final figure and counted as not
  judged, because repair and the clock tree add cells after placement.
- ``check-gate-enables`` now also runs on release 1.1, with its patched RTL,
  its synthesis and its final netlist.

The floorplan check takes its outline figures from the environment, with the
release's as defaults. On the release's global placement it gives the same
items and verdicts as before.

How it was run
--------------

We ran both targets one after the other in the worktree's build folder, whose
stage digests matched the sources, so no stage ran again. Another layout build
used 8 of the machine's 15 cores at the same time.

The lists of cell models in that build folder named the copies of another
build folder by their absolute paths, so the simulation checks had read their
cell models from outside it. The lists now give paths from the repository and
are made again when the checks' make include changes, and both builds' lists
were made again before these runs.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Check
     - Release 1.0.1
     - Release 1.1
   * - ``floorplan-check`` (global placement)
     - 12 passed, halos skipped (2 s)
     - not run, the floorplan is the release's
   * - ``floorplan-check-final``
     - 12 passed, utilization 53.6% not judged (3 s)
     - 12 passed, utilization 53.7% not judged (2 s)
   * - ``check-reset-paths``
     - PASS, 8 clear flops (2 s)
     - PASS, 8 clear flops (2 s)
   * - ``check-layers``
     - 0 shapes (3 s)
     - 0 shapes (3 s)
   * - ``check-routing``
     - 0 markers (2 s)
     - 0 markers (1 s)
   * - ``check-clocks``
     - port skew 7.7 ps (SS), 13.0 ps (FF) (6 s)
     - port skew 7.7 ps (SS), 12.9 ps (FF) (6 s)
   * - ``check-scan``
     - 16 chains shift, 5,701 flops (4 s)
     - 16 chains shift, 5,702 flops (3 s)
   * - ``check-idle-power``
     - 5.7%, 0.839 of 14.720 mW (104 s)
     - 5.7%, 0.840 of 14.721 mW (81 s)
   * - ``check-vt``
     - SLVT 6.2% of 36,204 cells (2 s)
     - SLVT 6.3% of 36,299 cells (3 s)
   * - ``check-gate-enables``
     - 76 checks, 0 misses on RTL, synthesis and final netlist (4 s)
     - 76 checks, 0 misses on RTL, synthesis and final netlist (4 s)
   * - ``check-xcheck``
     - PASS, 8 groups, 8 commits, 36 ring beats (2 s)
     - PASS, 8 groups, 8 commits, 36 ring beats (2 s)
   * - ``serialize-equivalence``
     - not applicable
     - pass (21 s)
   * - Total
     - 11 of 11 passed, 134 s
     - 11 of 11 passed, 128 s

The new checks add about 5 s to the release's own checks and about 8 s to
those of release 1.1. The idle power run takes most of the time in both.

The four-state run on the netlists
----------------------------------

The netlist runs pass with the same traffic as the RTL run, and no control
output is X once reset has acted. Of the 5,721 registers of the release's
netlist, 5,701 are scan flops without a reset pin, whose reset comes through
their D logic. Eight flops of the reset synchronizers clear at once, and the
other 12 synchronizer flops have no reset and load a known value within two
edges. The kit's gate models did not add X beyond the RTL's on this run.

The run has no timing (the cell models run without delay annotation), and
the testbench holds ``scan_mode`` and ``scan_en`` at 0, so scan capture from
all X is not covered.

Damaged inputs
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Damage
     - First failure line
   * - ``check-xcheck``
     - Clear pins of ``u_rst_core.meta_n`` and ``sync_n`` tied high in the
       final netlist, so the core never resets
     - ``xcheck: 6872: fetch_ready is X``, and the run reaches its limit of
       25 us
   * - ``floorplan-check-final``
     - ``u_rst_core.timed_n`` moved onto a row 0.5 um east of
       ``gen_ucode_ram[1]`` in the final database
     - ``FAIL: 1 cells in the halo of gen_ucode_ram\[1\]...``

Tying only the clear of ``meta_n`` did not fail the check, because
``sync_n`` still cleared from ``rst_n`` and the core was reset.

``make check-cases`` then ran all 16 cases on the release's files in 240 s,
and every check failed on its damaged copy with its expected line.

Not run
-------

- The compact derivative, which is not built here. Its include is expected to
  set ``CMP_OWN_CHECKS``, ``CMP_FINAL_GDS`` and ``CMP_CHECK_VARS``.
- ``check-gate-enables`` has no damaged-input case. Its failures on the clock
  gate hold mutants are recorded in *Surviving mutants and the flush compare*.
