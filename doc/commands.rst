Banting-disp make targets
=========================

Every result is rebuilt from the committed files by ``make``. Each stage keeps
a digest of its inputs and runs again only when that digest changes. The
tools that run each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - The test command of every landing (``.ci/run``): the testbench under sign-off, synthesis, placement with its checks, equivalence of the placed netlist, sign-off's early checks and the floorplan and scan check, on the global placements of the release, the compact derivative, the tape-out base and the 1 GHz grade, and the synthesis of release 1.3.1's patched RTL and of releases 1.3.2 and 1.4.1
   * - ``make``
     - Every stage from the committed files to the GDS, with the ECO stage on the routed database, each redone only when its inputs' content changes
   * - ``make signoff``
     - The whole sign-off run on the eight final layouts, the early-report ECOs on the 1 GHz grade and on release 1.3.1, the 1 GHz grade, the single-store ECO, release 1.0.1, the serialize ECO, the compact derivative and the tape-out base, two at a time, each followed by the project's own checks (``SIGNOFF_FLAGS=--record`` records the figures)
   * - ``make handoff``
     - The hand-off views in ``build/handoff``, those of release 1.1 in ``build/handoff_serialize`` and those of release 1.2 in ``build/handoff_compact`` those of release 1.3 in ``build/handoff_spares`` with the spare map those of release 1.3.1 in ``build/handoff_single_store`` with the spare map left and the changed masks, and those of releases 1.3.2 and 1.4.1 in ``build/handoff_early_report`` and ``build/handoff_grade_early_report`` (GDS, abstract, netlists, timing models, SPEF, constraints, timing and IR reports, scan chains), then their own checks; it needs the IR reports of ``make signoff`` (*Banting-disp integration notes*, Rebuilding the views)
   * - ``make sim``
     - The testbench in Verilator and in the simulator
   * - ``make lane-count``
     - Operations and groups per 1,000 cycles at 6, 7 and 8 decode lanes, on the workload and on cracked code
   * - ``make check-reset-paths``
     - Reset pins reach only the synchronizers' clear pins, on the synthesized netlist (also in CI)
   * - ``make check-gate-enables``
     - The root clock gates' edges against the stop and wake counts of the specification, on the RTL and on the synthesized and final netlists
   * - ``make check-xcheck``
     - The four-state run from all X through reset on the final netlist with the kit's cell models (``make bench-xcheck`` runs it on the RTL)
   * - ``make floorplan-check``
     - Outline, macros, pins, supply pins, layers and scan chains of the global placement, with the starting utilization (also in CI)
   * - ``make floorplan-check-final``
     - The same on the final layout, where the halos are judged and the utilization is reported but not judged. ``FLOORPLAN_CHECK_REFERENCE_DEF`` adds the comparison of macros and rows with a reference layout, and ``SPARE_MAP`` counts the spare cells apart
   * - ``make check-abstract-same``
     - A build's abstract (``ABSTRACT_CANDIDATE``) against the release abstract it must replace (``ABSTRACT_REFERENCE``)
   * - ``make check-scan check-idle-power check-clocks check-routing check-layers check-vt``
     - The project's own checks of the final layout
   * - ``make cells-by-unit``
     - Cells of each module, from a synthesis that keeps the hierarchy
   * - ``make picture``
     - Redraws ``runs/layout.png`` from the final layout
   * - ``make model``
     - The protocol models (outside CI)
   * - ``make serialize``
     - Release 1.1: the serialize ECO on the routed layout, to GDS (also part of ``make``)
   * - ``make serialize-signoff``
     - Release 1.1's sign-off, then every own check on the ECO layout and the equivalence of its netlist (also part of ``make signoff``)
   * - ``make serialize-bench``
     - The 1.1 testbench in Verilator, its 12 runs and two own runs
   * - ``make serialize-bench-simulator``
     - The same runs in the simulator
   * - ``make serialize-control-zero``
     - The attempt to prove the ECO netlist with the control at 0 equal to the release's (outside CI)
   * - ``make compact``
     - Release 1.2: the compact derivative from the serialize RTL's synthesis to GDS (also part of ``make``)
   * - ``make compact-signoff``
     - Release 1.2's sign-off and its own checks (also part of ``make signoff``)
   * - ``make compact-handoff``
     - Release 1.2's hand-off views in ``build/handoff_compact`` (also part of ``make handoff``)
   * - ``make compact-picture``
     - Redraws ``runs/compact_layout.png`` from the derivative's final layout
   * - ``make own-checks-release``, ``own-checks-serialize``, ``own-checks-compact``, ``own-checks-spares``, ``own-checks-single_store``
     - Every own check on one build's final layout, with the build's own RTL, synthesis and netlists, results in ``build/checks`` and each build's ``checks`` folder (part of ``make signoff``)
   * - ``make spares``
     - Release 1.3: the tape-out base from the serialize RTL's synthesis to GDS, with the spare fabric (also part of ``make``)
   * - ``make spares-signoff``
     - Release 1.3's sign-off and its own checks (also part of ``make signoff``)
   * - ``make spares-handoff``
     - Release 1.3's hand-off views in ``build/handoff_spares``, the spare map and the abstract compared with release 1.0.1's (also part of ``make handoff``)
   * - ``make spare-map``, ``make check-spares``
     - The spare map from the final DEF and the insertion's plan, and the own check of every spare and of every register's reach
   * - ``make overflow-sites``
     - The global-routing overflow places against the spare map
   * - ``make spare-stage``
     - The cost of one spare stage on the loop and flush compare paths at SS (estimate)
   * - ``make spares-picture``
     - Redraws ``runs/spares_layout.png`` from the base's final layout
   * - ``make single-store``
     - Release 1.3.1: the single-store ECO on release 1.3's routed layout, to GDS, with only the changed nets routed (also part of ``make``)
   * - ``make single-store-dry-run``
     - The patch from the spare fabric, its check against the synthesis of the changed RTL, the gates used by kind and region, and setup and hold at both corners with the changed nets estimated; no layout is changed
   * - ``make single-store-signoff``
     - Release 1.3.1's sign-off and its own checks, with the fabric left and the changed masks (also part of ``make signoff``)
   * - ``make single-store-handoff``
     - Release 1.3.1's hand-off views in ``build/handoff_single_store``, the spare map left, the used spares, the changed masks and the abstract compared with release 1.0.1's (also part of ``make handoff``)
   * - ``make single-store-fabric``, ``make single-store-masks``
     - The spares left and the registers below the reach class without the used spares, and the final GDS against release 1.3's layer by layer
   * - ``make single-store-bench``
     - The 1.3.1 testbench in Verilator, the runs of its design file and four own runs
   * - ``make single-store-synth``
     - The synthesis of the RTL with both patches, the equivalence reference of release 1.3.1 (also in CI)
   * - ``make single-store-picture``
     - Redraws ``runs/single_store_nets.png``, the changed nets over the die
   * - ``make grade``
     - Release 1.4: the 1 GHz grade from synthesis at 1.000 ns to GDS (also part of ``make``). ``GRD_VARIANT`` names a trial's folder instead (``grade_t0``, ``grade_t1``, ``grade_t6``)
   * - ``make grade-signoff``
     - Release 1.4's sign-off as ``banting_disp_1ghz`` and its own checks, the lockstep and the 1,000 ps check among them (also part of ``make signoff``)
   * - ``make grade-early``, ``make grade-floorplan-check``
     - Sign-off's early items and the floorplan check on the grade's global placement (in CI)
   * - ``make grade-handoff``
     - Release 1.4's hand-off views in ``build/handoff_grade``, from the grade's constraints, with the spare map, the abstract compared with release 1.0.1's and the views' period checked (also part of ``make handoff``)
   * - ``make grade-endpoints``
     - The failing endpoints after the clock tree by class, with the worst path of each in full
   * - ``make grade-class-slack``
     - The worst setup slack of the loop, the flush compare and the ``flush_valid`` fan-out on a final layout (``CLASS_SLACK_BUILD=single_store`` for release 1.3.1's)
   * - ``make grade-ir``
     - The IR estimate after the clock tree of the grade and of release 1.3, fed at the supply pins (estimate)
   * - ``make grade-flags``, ``make grade-period``, ``make grade-views``
     - The former's flags against its AOI21 and NOR2 spares, and the placed SDC and functional views at 1,000 ps
   * - ``make grade-spare-stage``
     - The cost of one spare stage on the grade's loop and flush compare paths at 1,000 ps (estimate)
   * - ``make grade-bench``
     - The 1.3.1 testbench in Verilator on the grade's RTL at 1.000 ns
   * - ``make lockstep``
     - The grade's RTL against release 1.3.1's, cycle for cycle at every port, on every bench run's stimulus and on random traffic at 1.000 and 1.111 ns, with the assertions of each restructured term (also among the grade's own checks)
   * - ``make grade-rtl-equivalence``, ``make grade-unit-equivalence``
     - The equivalence checker on the grade's netlist against release 1.3.1's RTL, whole and unit by unit (outside CI and sign-off; only exit 0 passes)
   * - ``make grade-picture``
     - Redraws ``runs/grade_layout.png`` from the grade's final layout
   * - ``make early-report``, ``make grade-early-report``
     - Releases 1.3.2 and 1.4.1: the early-report ECO on the routed layouts of releases 1.3.1 and 1.4, with new cells placed beside the completion table and only the changed nets routed, to GDS (also part of ``make``)
   * - ``make early-report-patch``
     - Both patches from the routed netlists, checked by simulation against the synthesis of the changed RTL, with no layout change
   * - ``make early-report-signoff``, ``make grade-early-report-signoff``
     - Sign-off as ``banting_disp_early_report`` and ``banting_disp_1ghz_early_report``, each followed by its own checks (also part of ``make signoff``)
   * - ``make early-report-handoff``, ``make grade-early-report-handoff``
     - The hand-off views of both ECO layouts, with the abstract compared with release 1.0.1's (also part of ``make handoff``)
   * - ``make early-report-bench``
     - The testbench of release 1.3.2 in Verilator: every design file run and the control runs at 8 lanes, and the new test and the workload at 6
   * - ``make early-report-record-check``
     - Every run of release 1.3.2's design file with a check bound into the completion table that each commit uses its own entry's read, made after the cycle of its record write
   * - ``make early-report-synth``
     - Synthesis of both changed RTL copies, the ECOs' equivalence references (in CI)
   * - ``make prove-variants``
     - Each patched RTL copy in ``tests/cases/variants``, synthesized and checked for equivalence with the design (outside CI)
   * - ``make check-cases``
     - Each own check on a damaged copy of its input, made by the recipes in ``tests/cases``. It passes only when every check fails with its expected failure line (outside CI, after ``make`` and ``make handoff``)

Folders
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Folder
     - Contents
   * - ``rtl/``
     - The SystemVerilog RTL, one module per file
   * - ``models/``
     - Behavioural models of the SRAM macros with their LEF pins
   * - ``tb/``
     - The testbench and its reference model
   * - ``constraints/``
     - Constraints by mode (``func``, ``shift``) and for the layout
   * - ``flow/``
     - Flow settings and the floorplan, grid, pin, scan and clock scripts
   * - ``scripts/``
     - Technology derivation and the project's own checks
   * - ``tools/``
     - Everything that names the team's tools
   * - ``tests/cases/``
     - The project's own test inputs: RTL variants and the damage recipes of the own checks
   * - ``signoff/``
     - The sign-off configuration, the locked limits and the pending list
   * - ``model/``
     - Murphi models of the ring crossing and the dispatch and flush protocol
   * - ``doc/``
     - Specification, interface, floorplan, design review, integration notes
   * - ``runs/``
     - The run table, run records and the layout picture
   * - ``eco/serialize/``
     - Release 1.1: the RTL and testbench patches, the ECO scripts, its design file and make include
   * - ``flow/compact/``
     - Release 1.2: the derivative's flow settings, its floorplan, pin and grid scripts, their settings and its make include
   * - ``flow/spares/``
     - Release 1.3: the base's flow settings, the spare insertion script, its settings and its make include
   * - ``grade/``, ``flow/grade/``
     - Release 1.4: the timing patch, the design file, the make include, the lockstep, the grade's checks, and its flow settings, grid, pin and spare settings
