Serialize testbench in the simulator
====================================

We ran the release 1.1 testbench in the simulator on the patched copy of the
RTL with ``make serialize-bench-simulator`` (``tools/`` names the tool's own
target), at commit c3ac3bd. The copy under ``build/serialize`` is made from
``eco/serialize/rtl.patch`` and ``eco/serialize/tb.patch``, and the run list
is the one that ``make serialize-bench`` gives Verilator: the twelve runs of
``eco/serialize/design.json`` and the two own runs. Each run was judged by
``scripts/bench_verdict.sh``. The simulator (version 2026-12-14, see
``tools/README.rst``) ran with seed 1, 4 threads and ``+period_ns=1.111``, in its
default four-state mode. The cache was empty at the start, so the first run
includes the compile.

Results
-------

All fourteen runs passed, in 31.3 s of wall-clock time for the whole target.
``make serialize-bench`` was run again at the same commit in Verilator 5.046
for comparison, and it passed all fourteen as well.

=================================  ==========  ========  ==========
Run                                Simulator   Time (s)  Verilator
=================================  ==========  ========  ==========
``+test=workload``                 PASS        1.4       PASS
``+test=latency``                  PASS        0.2       PASS
``+test=rules``                    PASS        1.6       PASS
``+test=flush``                    PASS        3.5       PASS
``+test=commit``                   PASS        0.7       PASS
``+test=credits``                  PASS        0.5       PASS
``+test=full``                     PASS        0.5       PASS
``+test=idle``                     PASS        0.7       PASS
``+test=resets``                   PASS        6.5       PASS
``+test=ucode``                    PASS        2.2       PASS
``+test=ring``                     PASS        4.2       PASS
``+test=random +seed=1``           PASS        1.9       PASS
``+test=serialize`` (own)          PASS        4.9       PASS
``+test=workload +serialize``      PASS        0.6       PASS
(own)
=================================  ==========  ========  ==========

The times are wall-clock on a shared machine (load average near 6), and an
earlier run of the same target took 22.4 s with a warm cache.

Differences from Verilator
--------------------------

The two simulators draw different random streams, so the traffic differs and
the counts in the logs do not match line for line. The judged figures agree.
The workload gives ``FIGURE ops_per_kcycle 5000`` and the latency run
``FIGURE latency_cycles 6`` in both. With the control at 1, the workload gives
1,111 operations per 1,000 cycles in the simulator and 1,116 in Verilator::

   workload: 4447 operations in 4000 cycles     (simulator)
   workload: 4465 operations in 4000 cycles     (Verilator)

Every group holds one instruction in both, so the difference is only the
number of cracked instructions in each stream.

The ring run ends with the same count of short core resets in both::

   serialize: short core resets against a write of 1: 0 status 0 and set, 6 status 0 and cleared, 6 status 1 and not set, 2 status 1 and set
   serialize: 25450 groups of one instruction, 14890 of more

The second line is the simulator's. Verilator gave 25,561 and 14,893.

One message prints differently. The ring reset phase prints
``ring reset%s`` with a conditional string. Verilator pads the empty
alternative with spaces to the width of the longer one, and the simulator
prints it empty. This only changes the log text, and no check reads it.

Not run
-------

- Other seeds than 1, in either simulator.
- The 1.1 testbench at ``DECODE_LANES`` 6 or 7, and the four-state reset
  bench on the patched RTL.
- The 1.1 testbench on the synthesized or final netlists in the simulator.
- The 1.1 testbench under the sign-off command.
