Early finish reports
====================

Releases 1.0 to 1.4 take a finish report that arrives the cycle before its
group is on the rename port. The report is registered in the dispatch cycle
and applied at the end of the port cycle, when the entry's valid bit is
already set, so it marks the new group. A lone group reported one cycle early
commits two cycles after its port cycle with the entry's previous record,
since its read-ahead is made at the edge that writes the record, and a report
repeated for the previous group of an entry that is given out again in its
commit cycle lets the next group commit unreported. Releases 1.3.2 and 1.4.1
drop such a report where it is applied (*Banting-disp specification*, Early
finish reports). Both are ECOs on the routed layouts of releases 1.3.1 and
1.4: ``make early-report`` and ``make grade-early-report`` build them, and
``make early-report-signoff`` and ``make grade-early-report-signoff`` sign
them off as ``banting_disp_early_report`` and
``banting_disp_1ghz_early_report``. Timing figures are at SS unless they say
otherwise.

The test
--------

``+test=early_finish`` (``eco/early_report/tb.patch``), which the commit run
also runs, reports a lone group and then tag 64 after the full table's oldest
group has committed, first in the port cycle P and then, after a core reset,
in P - 1, with P measured in the first pass. On release 1.3.1's RTL it fails
at 8 and 6 lanes::

   model: cycle 287: tag 0 commits with slots 00000 finished of 00001
   first report in P - 1: tag 0 commits in cycle 287 with no report taken
   repeat in P - 1: tag 64 commits in cycle 488 with no report taken

With the change, the report in P - 1 at cycle 284 is ignored, and the group
commits at 305 after a report at 302. In the table case tag 0 commits at 437,
the repeat at 438 is ignored, and tag 64 commits at 525 after its own report at
522. A report in P is taken (report at 53, commit at 56). ``make
early-report-bench`` passed all 19 runs (the 12 of the design file and 5 more
at 8 lanes, the new test and the workload at 6 lanes). ``make
early-report-record-check`` binds a check into the completion table that every
commit uses its own entry's read, made after the cycle of that entry's record
write. It passed on all 17 runs at 8 lanes, and its case on release 1.3.1's RTL
fails as it should::

   FAIL: record check: commit of entry 0 uses a read made in the cycle of its record's write

The spare fabric
----------------

The change needs a 6-bit compare for each of the 8 reports. We first built
the patch from spares, with an earlier form of ``eco/early_report/patch.py``
that was not committed and a timing estimate from the placement like release
1.3.1's dry run. Without buffers the write tag's nets carried up to 143 fF,
and the estimate was -847 ps at 900 MHz and -991 ps at 1 GHz.
The clusters hold one XOR2 each, so the 48 compares spread far from the report
registers, and each write tag bit had to reach 8 of them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Spare patch
     - Spares
     - 900 MHz
     - 1 GHz
   * - One buffer per write tag bit
     - 111
     - -143.5 ps
     - -451.6 ps
   * - Compares grouped by bit, XOR2 or NOR2 and AOI21
     - 133
     - -305.8 ps
     - -214.9 ps

In the second patch one write tag bit's compares still lay up to 60 um apart,
and its buffer drove 102 fF at 680 ps of slew. The fabric holds the reach class
of 20 gates near every register, but not 48 compares at one place, so the
change uses new cells and touches the base layers.

The ECO
-------

``eco/early_report/patch.py`` writes 79 new cells (48 XOR2x1, 16 NOR3x1, 8
AO31x2, 6 BUFx4 and one INVx1) and moves each report register's functional
loads to its AO31. Its simulation of the patched routed netlist against the
synthesis of the changed RTL agrees in every register's next state and every
output on 8 seeds of 4,096 cases, about 600 of them with a report dropped, and
the unpatched netlist differs in 49 next states. ``eco/early_report/eco.tcl``
places the new cells beside their nets with every other cell locked, routes
the 142 nets whose pins changed, and puts the fill back. Detailed routing ended
with 0 violations on both layouts, in about three minutes each.

Through the new cells the routed layouts keep +328.6 ps of setup at 900 MHz
and +207.0 ps at 1 GHz, and +113.6 ps and +97.5 ps of hold at FF (our own
timing with the final SPEF), so no path of the table binds.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at 9c3a7df built all
eight layouts and signed them off in 113 minutes. The six released builds kept
their recorded DEF digests and figures, with SIGNOFF OPEN on their pending
rows alone and every own check passed. The two ECO layouts came out with the
same DEF digests as in the working tree (42a60207d79c for release 1.3.2,
f60fd5780eed for release 1.4.1)::

   SIGNOFF OPEN banting_disp_early_report (not signed off): 28 passed; open: routing
   own checks of early_report: all 10 passed (50 s)
   SIGNOFF OPEN banting_disp_1ghz_early_report (not signed off): 24 passed; open: bench,
       coverage, mutants, gatesim, routing
   own checks of grade_early_report: all 11 passed (311 s)

For release 1.3.2 the bench passed 16 of 16 items, coverage 100% of lines and
branches, the mutant draw caught 27 of 30 and 17 of 20, and equivalence of the
final netlist with the synthesis of the changed RTL, frozen (6 of 6) and the
goals passed. Release 1.4.1's open items are release 1.4's race at exactly
1.000 ns, and its own checks include the lockstep of its RTL against release
1.3.2's: 44 runs with no difference in 2,048,166 ``clk`` and 222,676
``ring_clk`` cycles. ``make handoff-release early-report-handoff
grade-early-report-handoff`` then ran in the same clone, and both abstracts
match release 1.0.1's with 0 allowed differences, and the 1 GHz views state
1,000 ps.

.. image:: early_report_nets.png

The new cells (blue) and the nets routed again (red) of release 1.3.2 over its
die (``make early-report-picture``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.3.1
     - 1.3.2
     - 1.4
     - 1.4.1
   * - Setup at SS
     - +41.3 ps
     - +40.9 ps
     - +27.8 ps
     - +27.7 ps
   * - Hold at FF, SS
     - +7.3, +15.5 ps
     - +7.3, +15.5 ps
     - +9.3, +26.4 ps
     - +9.3, +26.4 ps
   * - IR drop, VDD and VSS (estimate)
     - 2.79%, 2.69%
     - 2.79%, 2.69%
     - 2.92%, 2.89%
     - 2.92%, 2.89%
   * - Power on the workload
     - 50.97 mW
     - 51.01 mW
     - 56.69 mW
     - 56.73 mW
   * - Cells added, removed, moved
     - 0, 0, 0 (45 spares used)
     - 79, 0, 0
     - not an ECO
     - 79, 0, 0
   * - Nets routed again (sign-off's count)
     - 85
     - 196
     - not an ECO
     - 160

What went unchecked
-------------------

- Release 1.4.1 keeps release 1.4's open testbench items: at exactly 1.000 ns
  the locked testbench's race fails ``test=ring``, so sign-off's bench run,
  gate-level runs, coverage and mutant draw are open for it
  (``signoff/pending``). Release 1.3.2 passes them at 1.111 ns on the same
  testbench, and release 1.4.1's RTL runs in lockstep with release 1.3.2's.
- The new test places its early report from the cycles that its first pass
  measured. If an entry were ever given out one cycle after its commit, case 2
  could not place a report in P - 1, and the test would fail with a message
  rather than pass. Its commit cycles are checked as at least the report plus
  three, and "stays in flight" is watched for 16 cycles.
- Verilator stops a failing run at its first ``$error``, so the failing run on
  release 1.3.1's RTL has no BENCH FAIL line unless the error limit is raised.
  The verdict script still counts it as a failure.
- The new test ran at 8 and 6 lanes, not at 7, and at 1.111 ns in our own
  bench.
- A chip that took release 1.3's masks must make every mask again for release
  1.3.2, because the new cells stand in the base layers.
