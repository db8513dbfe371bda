Review cases R20 to R24
=======================

The second review of the plan gave five cases (*Banting-disp design review*, R20
to R24). Three failed on the design of 2d8b524 and changed the RTL after the
freeze: 7-bit tags (R20), two plain flops in every reset synchronizer (R22), and
the interface's rules for ``lswx`` templates (R21, no RTL change). This record
covers the runs that decided those changes and the layout that followed.

Reset paths
-----------

``make check-reset-paths`` reads the synthesized netlist in functional mode and
lists what the reset pins and the flops with an asynchronous clear reach. On the
netlist of 2d8b524 the second flop of each synchronizer drove the synchronous
resets directly, clock-gate enables included::

    MISS u_rst_core.sync_n$_DFF_PN0_ drives 181 data pins, for example {u_activity.fetch_flag_q$_SDFF_PP1_/D} ...
    MISS u_rst_core_in_ring.sync_n$_DFF_PN0_ drives 69 data pins, ...
    MISS u_rst_ring.sync_n$_DFF_PN0_ drives 26 data pins, ... u_cg_ring.u_icg/ENA ...
    MISS u_rst_ring_in_core.sync_n$_DFF_PN0_ drives 9 data pins, for example u_cg_ringcore.u_icg/ENA ...
    == reset paths: 8 flops with a clear, 4 misses

With the plain flops (9de101a) each clear flop drives one D pin, and the check
passes. It runs in CI after synthesis.

Flush path after the wider tag
------------------------------

The first layout with 7-bit tags (RTL of 9de101a, not committed as a run) met
setup by only 1.9 ps at SS. Sign-off's timing items (slack, clocks, electrical,
crossings, sdc, constrained, exceptions) passed, but the worst paths had all
moved to the flush::

    0.0019 Startpoint: flush_tag[0] (input port clocked by clk) Endpoint: u_gct.valid_q[48]$_DFFE_PP_
    0.0023 Startpoint: flush_tag[0] (input port clocked by clk) Endpoint: u_gct.valid_q[29]$_DFFE_PP_

``flush_tag`` arrives 555 ps into the cycle. The entries that a flush keeps were
computed from the new tail and from the head after the commit, and the commit
itself waits for the flush decision, so the path ran through a subtract, a
compare, the tail mux, a second subtract and 64 compares. From f4b5221 each entry
compares its distance from ``head_q`` with the flush distance directly. The same
entries are cleared, because the entry that commits in the flush cycle is cleared
by the commit. The testbench passes on both forms. A formal proof that the two
GCT versions are equal was tried and did not finish: the equivalence checker
refuses RTL as its candidate, and Yosys's ``equiv_induct`` ran out the 900 s
limit, so that proof is not claimed.

Third full pass
---------------

``signoff run`` on the layout that ``make final`` builds from 9b010d7 (folder
``build/so_full2``, not recorded) passed 27 checks. The router rule item stays
open as a fault of the command (``signoff/pending``). The record item failed
only because the figures differ from the recorded second pass, which the next
``--record`` run replaces.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Second pass (2d8b524)
     - Trial (9de101a)
     - Third pass (9b010d7)
   * - Setup slack at SS
     - +26.7 ps
     - +1.9 ps
     - +25.4 ps (``flush_tag[1]`` to ``u_gct.entry_free``)
   * - Hold slack at FF
     - +4.8 ps
     - +4.0 ps
     - +5.0 ps (``ring_in_data[7]`` to ``u_ring.port_data[7]``)
   * - Static IR drop, VDD and VSS
     - 2.34%, 2.30%
     - not run
     - 2.33%, 2.29% (estimate)
   * - Power
     - 50.5 mW
     - not run
     - 50.4 mW (estimate)
   * - Cells after synthesis
     - 29,106
     - 29,704
     - 28,954
   * - Mutants caught (all, control)
     - 27 of 30, 17 of 20
     - not run
     - 27 of 30, 16 of 20
   * - Coverage (lines, branches)
     - 99.8%, 99.8%
     - not run
     - 99.8%, 99.5%

Global routing left 17 single-track overflows (8 gcell edges over the adjusted
capacity, all with free tracks), and detailed routing ended with 0 violations.
The own checks on the same layout all pass: idle power 5.8% of full load, port
skew 11.6 ps at SS and 6.2 ps at FF, every scan chain shifts, 0 shapes on the
removed layers, 0 router markers, and the macro branch leads its drivers by
42.6 to 48.5 ps at FF.

New in the third pass: the mutant of the reset bypass in
``u_rst_ring_in_core`` (``scan_mode`` inverted) survived, and coverage did not
reach the scan-mode branch of that bypass, because the testbench ran only the
functional mode. Both are handled in the recorded pass below. The clock-gate hold terms, the crossbar's branch flag, one
GCT record bit and the former's ``fits[7]`` survive as before.

Recorded pass
-------------

The first ``--record`` run in a clean clone at 4521962 failed the gate-level item
on the final netlist only::

    FAIL  gatesim      23 of 24 items passed
            fail final/test=resets: ... model: cycle 415912: group tag 127, expected 0

The resets run had a phase at 100 MHz with ``scan_en`` and ``scan_mode`` both 1,
written against the RTL, where ``scan_en`` only opens the clock gates. In the final
netlist the registers then shift their chains and take no synchronous reset, so
the tags did not restart. The phase now runs as scan capture (``scan_mode`` 1,
``scan_en`` 0), and the interface says what shift and capture do with resets.
The same layout, recorded again at a8e166a, passed 27 checks with the router rule
item open (SIGNOFF OPEN): setup +25.4 ps, hold +5.0 ps, IR 2.33% and 2.29%,
power 50.35 mW, lines and branches 100%, mutants 27 of 30 and 17 of 20. The
reset bypass mutant of the third pass is now caught by the resets run.

