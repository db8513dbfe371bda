Serialize ECO
=============

Release 1.1 adds the serialize control (*Banting-disp interface*, Serialize
control) to the routed layout of release 1.0.1 as a functional ECO, without a
new placement. ``make serialize`` applies the RTL and testbench patches in
``eco/serialize/`` to copies under ``build/serialize``, synthesizes the patched
RTL with the design's own script, builds a gate-level patch on the release's
routed netlist, and runs it through three stages on the release's final
database:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - Patch
     - ``eco_patch.py`` finds the nets that carry each candidate's loop flags by
       simulating the routed netlist with random register values (4,096 cases
       a seed, with one-hot loop pointers, and on even seeds few valid slots so
       that runs reach the last candidates), builds the patch, and checks it
       against the synthesis of the patched RTL on eight seeds: every
       register's next state and every output but ``scan_out`` must agree
   * - Edit
     - ``eco.tcl`` makes the edits, places each new cell at the mean of the
       start cells on its nets, puts the flop among the ring station's
       core-side flops on their clock leaf net and ahead of its nearest chain
       neighbour on that net, legalizes with every start cell locked, and
       routes incrementally the nets whose pins changed
   * - Repair
     - ``repair.tcl`` reads timing on extracted wires at both corners and, if
       anything is missed, repairs with every start cell and every net not
       touching a new cell dont_touch, then routes incrementally again
   * - Finish
     - The flow's own last stages write the final database, netlist, SPEF and
       the merged GDS as flow variant ``serialize``

The patch
---------

The patch adds 87 cells. In the loop, a term ``serialize & (a plain valid
candidate before c)`` is applied to every net that carries candidate c's
``closed_before``, ``fits``, ``in_run`` or ``in_run & plain`` (AND with the
inverse of the term, or OR for an inverted copy or for ``closed_before``). The
drivers of those nets keep reading each other's unpatched values, so that the
loop's own chains keep their speed. The prefix OR of the plain valid flags uses
the nets that carry each candidate's flag. No net carries ``closed_before[1]``,
``fits[1]`` or ``in_run[7]`` alone; their consumers are covered through the
other nets, which the check and the equivalence item confirm.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Group
     - Cells
     - Contents
   * - loop
     - 48
     - 27 patch gates on 27 cut nets (closed 2 to 7, fits 2 to 7, run 1 to 6,
       run and plain 1 to 7, two copies of run 6 and fits 7), the prefix OR,
       the keep and cut terms of each candidate, and the inverter of the flop's
       QN
   * - ring
     - 8
     - register 1 taken out of the bad-address decode (``cmd_addr`` = 1 in the
       register space)
   * - core
     - 30
     - the response data mask and read of register 1, the write enable (out of
       the core side's reset, ``CORE_TAKEN``, a valid register write) and the
       flop's next state, cleared by the core reset alone
   * - register
     - 1
     - ``u_ring.serialize_q``, SDFHx1 in LVT

The first patch had 73 cells (the figure the goals were set from). A partial
sign-off run on it found five candidate 7 selects whose next state differed
from the patched RTL's synthesis, in cases where the run reaches the last
candidate, which the random cases had not reached. The check then got the
biased seeds, and the patch the closed and run-and-plain nets, which gave the
87 cells. The goals were not changed.

Stages and place
----------------

In the recorded run the edit stage placed the 87 cells, took the clock for the
flop from leaf net ``clknet_leaf_6__06748_`` beside
``u_ring.core_resp_data[28]``, put the flop ahead of that register at position
11 of scan chain 3, and routed 167 nets again. The repair stage read setup at
-2.9 ps and hold at +7.2 ps on extracted wires, let 87 cells and 166 nets
change, added 8 buffers, routed 38 nets again and ended at +0.2 ps of setup and
+7.2 ps of hold. The three stages and the flow's last stages took under two
minutes on 8 threads.

::

    eco: 87 cells added
    eco: clock from clknet_leaf_6__06748_ (next to u_ring.core_resp_data\[28\]$_DFFE_PP_)
    eco: scan chain 3, position 11, ahead of u_ring.core_resp_data[28]$_DFFE_PP_
    eco: 167 nets routed again
    eco: setup -2.9 ps, hold 7.2 ps, 0 slew and 0 capacitance violations
    eco: 87 new cells and 166 nets may change
    eco: 38 nets routed again
    eco: setup 0.2 ps, hold 7.2 ps, 0 slew and 0 capacitance violations

Chain 3 went from 359 to 360 flops, so its output inversion flipped, and every
chain still holds 359 or 360 flops on ``clk`` (309 on ``ring_clk``).

The recorded run
----------------

Release 1.1 is commit e59496b. Its sign-off ran in a clean clone with
``build/`` linked to an empty cache folder, at 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Command
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record`` at 37568ce
     - 67 min 36 s, stopped
     - every stage of both builds, release 1.0.1's sign-off (SIGNOFF OPEN,
       the router rule item alone) and its nine own checks (all pass). It was
       stopped in the serialize sign-off, which the pending list did not yet
       cover for its router rule item
   * - ``make serialize-signoff SIGNOFF_FLAGS=--record`` at 203d555
     - 66 min 12 s
     - SIGNOFF OPEN for ``banting_disp_serialize``, the router rule item alone,
       and seven of its eight own checks passing; the eighth,
       ``serialize-equivalence``, stopped on a fault of its make rule
   * - ``make serialize-equivalence`` at e59496b
     - 21 s
     - the fault mended (a target-specific ``RTL_FILES`` also reached the
       patch stage); equivalent, exit 0
   * - ``make handoff`` at e59496b
     - 4 min 18 s
     - the views of both builds and their own checks (all pass); exit 0

Between 37568ce and e59496b only the pending list, the equivalence rule and the
hand-off's IR report script changed, and no input of either layout. The runs
share one clone and one build folder. ``runs/signoff.csv`` holds the figures of
both configurations that ``--record`` wrote.

::

    PASS  equiv        6 of 6 items passed, 295 s
    PASS  frozen       5 of 5 items passed, 337 s
    PASS  slack        42 of 42 items passed, 320 s
    OPEN  routing      5 of 6 items passed, 396 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias. [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 2792 s
    PASS  gatesim      24 of 24 items passed, 3630 s
    PASS  ir           2 of 2 items passed, 3790 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_ops_per_kcycle=5000 bench_latency_cycles=6 synth_cells=29218 die_area_um2=21191
             core_area_um2=19919 cell_area_um2=5074.9 wire_length_um=3.5092e+05 power_mw=50.728
             period_ns=1.111 setup_slack_ns=0.015528 hold_slack_ns=0.007299 die_aspect=1.5721
    SIGNOFF OPEN banting_disp_serialize (not signed off): 28 passed; open: routing; not applicable:
             antenna, rebuilt, levels, faults, record

The ECO's figures and goals:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Measured
     - Goal (set from the planned patch)
   * - ``cells_added``
     - 95
     - at most 100: 87 of the patch and 8 repair buffers
   * - ``cells_removed``
     - 0
     - (no goal)
   * - ``cells_resized``
     - 0
     - (no goal)
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 180
     - at most 500

The frozen item kept every port, pin, pin order and the outline, and no start
cell moved or was removed. The equivalence item proved the ECO netlist equal to
the synthesis of the patched RTL, register by register, with scan held off, and
``make serialize-equivalence`` proved it equal to the patched RTL itself.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Release 1.0.1
     - Release 1.1
   * - Setup slack, func, SS
     - +33.9 ps
     - +15.5 ps
   * - Setup slack, func, FF
     - +237.0 ps
     - +237.0 ps
   * - Hold slack, FF (func and shift)
     - +7.2 ps
     - +7.3 ps
   * - Hold slack, SS
     - +26.1 ps
     - +26.1 ps
   * - Setup slack, shift, SS
     - +5,400.5 ps
     - +5,400.3 ps

The worst path at SS runs from ``u_former.oldest_q[3]`` to
``u_ibuf_ctrl.rows_used_q[1]`` through the loop and four of the new gates,
which add about 94 ps between them, less what the original drivers gain from
their lighter loads::

    0.6941 v eco_serialize_loop_31/Y (OR2x2_ASAP7_75t_SL)    closed_before[2], net _17696_
    0.7906 ^ eco_serialize_loop_55/Y (AND2x2_ASAP7_75t_SL)   closed_before[4], net _17700_
    0.9137 v eco_serialize_loop_91/Y (OR2x2_ASAP7_75t_SL)    closed_before[7], net _17721_
    1.0844 ^ eco_serialize_loop_97/Y (AND2x4_ASAP7_75t_SL)   fits[7], net _19126_
    1.2973   data arrival time
    0.0155   slack (MET)

The closed chain's later links are computed from earlier ones through cells
between them that also feed other logic, so those cells read the patched values
and the chain gathers a gate at each patched link. Reading the raw values there
too gave wrong selects in the check, so it was not done. The hand-off's plain
constraint files read 4.0 ps of setup at SS in plain OpenSTA (24.6 ps for
release 1.0.1), against sign-off's 15.5 ps.

Own checks on the ECO layout
----------------------------

::

    == reset paths: 8 flops with a clear, 0 misses
    removed layers: 0 shapes on M8, M9, V7 and V8 in banting_disp
    router rule check: 0 markers on M1 to M7
    PASS: port skew clk at slow: 7.7 ps from the mean at u_fetch_in.in_predecode[59]$_DFF_P_/CLK, limit 30.0 ps
    PASS: port skew clk at fast: 12.9 ps from the mean at u_activity.fetch_flag_q$_DFF_P_/CLK, limit 30.0 ps
    PASS: scan shift: 16 chains, every scan_out matched its scan_in after the listed length
    PASS: idle power: 0.840 mW idle against 14.721 mW at full load, 5.7% (limit 15%)
    PASS: SLVT share 6.3% of standard cells (limit 25%)
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The macro clock lead is as for release 1.0.1: 40.9 to 50.1 ps at FF and 61.6
to 84.7 ps at SS. IR drop is 2.78% on VDD and 2.71% on VSS (estimate:
typical-only macro views).

Tests
-----

The 1.1 testbench (``eco/serialize/tb.patch``) passed its 12 runs in sign-off's
bench, gate simulation on the synthesized and final netlists, and 100% coverage.
The mutant draw on the patched RTL caught 27 of 30 and 17 of 20, with the same
six survivors as release 1.0.1 (the run record *Surviving mutants and the flush
compare*). ``make serialize-bench`` ran the 12 runs and the two own runs in
Verilator: the workload gives 5,000 operations per 1,000 cycles with the
control at 0 and 1,116 with it at 1. The testbench's own run record
(``eco/serialize/bench.rst``) shows its new checks failing on two bad designs.

The attempt to prove the ECO netlist with the control held at 0 equal to the
release's (``make serialize-control-zero``) holds the ring input idle, because
register 1 changes the ring's answers whatever the control holds. It is
**undecided**: the equivalence checker gave up after 701 s (exit 2, no run found on which the
designs part, 426 registers of the release netlist left unknown), with the core
side's new response mask as the suspect, which only a ring access can reach.

Landing checks
--------------

CI (``.ci/run``) passed on a clean clone of e59496b in 1,042 s with nothing
else on the machine. The testbench under sign-off ran beside the layout steps
and took 1,032 s of it.

Not run
-------

- The 1.1 testbench in the simulator, and at 6 or 7 decode lanes.
  The simulator runs came later and passed all 14 runs (run record *Serialize
  testbench in the simulator*); the lane counts are still not run.
- ``make check-gate-enables`` and ``make check-cases`` on the ECO layout.
- The four-state reset run on the ECO netlist.
- No chip-level use of the ECO's views was run.
