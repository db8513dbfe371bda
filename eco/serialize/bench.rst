Serialize control: testbench run record
=======================================

Release 1.1 adds ``serialize``, bit 0 of ring register 1 (*Banting-disp
interface*, Serialize control). The release RTL and testbench stay frozen, so
the change to the testbench is kept as a patch beside the RTL patch. Both are
applied to copies, from the folder that holds the copied ``rtl/`` or ``tb/``::

   cp -r rtl tb build/v11/ && cd build/v11
   patch -p1 < ../../eco/serialize/rtl.patch
   patch -p1 < ../../eco/serialize/tb.patch

The bench was built in Verilator 5.046 with the flags of the own bench make
include, and run from the repository root with ``+period_ns=1.111``.

What the patch changes
----------------------

The model holds register 1. A core reset clears it and a ring reset leaves it
alone. While a write is open, and after a write that is not answered with status
0, the value is taken as unknown and a group may match a run formed with either
value. A write of the value already held does not open it, so grouping is
checked strictly across such a write. A status-0 response or a read settles the
value, and from then on the model forms runs with that value alone.

Every group on the rename port is also counted by instructions, from the row and
slot of its operations, without the model's plans. With ``serialize`` known to
be 1, a group of more than one instruction fails. When the value settles, the
groups already shown after the response header (the edge R of the interface)
are checked again from a log, because the status is only known five ring cycles
after R.

The harness gains the serialize phases below. They run at the end of
``+test=ring`` and alone as ``+test=serialize``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Phase
     - What it checks
   * - Register map
     - Register 1 reads 0 after power-on. Writes to register 0 and accesses
       above 1 answer status 2 and leave register 1 alone. Bits 63:1 of the
       write data are ignored, and a read returns the bit alone in data bit 0
   * - Set and clear
     - Six rounds in random and workload traffic: one instruction per group
       after the set, a read of 1, the same value written again, and groups of
       more than one instruction after the clear
   * - Flushes
     - Sixteen writes, each met by a flush 0 to 159 cycles after the request,
       so before, at and after R
   * - Routines
     - Four writes answered while an ``lmw`` or ``stmw`` routine waits for
       credits. The routine's groups match the sequencer's, and the groups after
       it follow the new value
   * - Ring resets
     - Twelve ring resets in traffic. The value and one instruction per group
       are kept through the reset. The first request the ring side takes after
       it, a read or a write, is done as usual. Every fourth reset cuts a write
       of the other value, and the value is read back
   * - Core resets
     - A read or a write of 1 sent from six ring edges before the release to
       two after it, with the register at 1 before the reset. Status 1 is
       required when the ring side sees the reset past the request's last beat,
       status 0 when it has left the reset before the header. Either way the
       register reads 1 only after a write answered with status 0, and groups
       of more than one instruction appear otherwise
   * - Short core resets
     - A 3.3 ns ``rst_n`` pulse from 20 ns before to 84 ns after the last beat
       of a write of 1. Status 0 or 1 is accepted, and the value is read back

The ring run's bad-address case now follows the 1.1 map: reads above register
1, and writes to register 0, 2 or 3, must answer status 2. The release bench
wrote to registers 0 to 3, and register 1 answers status 0 in 1.1.

``+serialize`` sets the control with a ring write before the workload starts.

Run list for release 1.1
------------------------

The list keeps its twelve runs and their plusargs. No release run's content
moves. The serialize phases are added to ``+test=ring``, because the control is
a ring register and that run already holds the register map. The workload and
latency runs are unchanged, since their figures are judged.

``+test=serialize`` and ``+test=workload +serialize`` are own runs and stay out
of the design file.

Results
-------

Release bench on the patched RTL, with the control at 0:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Run
     - Time (s)
     - Result
   * - ``+test=workload``
     - 0.5
     - BENCH PASS, ``FIGURE ops_per_kcycle 5000``
   * - ``+test=latency``
     - 0.0
     - BENCH PASS, ``FIGURE latency_cycles 6``
   * - ``+test=rules``
     - 0.7
     - BENCH PASS
   * - ``+test=flush``
     - 3.0
     - BENCH PASS
   * - ``+test=commit``
     - 0.4
     - BENCH PASS
   * - ``+test=credits``
     - 0.3
     - BENCH PASS
   * - ``+test=full``
     - 0.3
     - BENCH PASS
   * - ``+test=idle``
     - 0.4
     - BENCH PASS
   * - ``+test=resets``
     - 6.5
     - BENCH PASS
   * - ``+test=ucode``
     - 1.5
     - BENCH PASS
   * - ``+test=ring``
     - 1.2
     - BENCH PASS
   * - ``+test=random +seed=1``
     - 1.3
     - BENCH PASS

The twelve runs took 16.0 s together.

The 1.1 bench on the patched RTL:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Run
     - Time (s)
     - Result
   * - ``+test=workload``
     - 0.5
     - BENCH PASS, ``FIGURE ops_per_kcycle 5000``
   * - ``+test=latency``
     - 0.0
     - BENCH PASS, ``FIGURE latency_cycles 6``
   * - ``+test=rules``
     - 0.9
     - BENCH PASS
   * - ``+test=flush``
     - 2.5
     - BENCH PASS
   * - ``+test=commit``
     - 0.3
     - BENCH PASS
   * - ``+test=credits``
     - 0.2
     - BENCH PASS
   * - ``+test=full``
     - 0.3
     - BENCH PASS
   * - ``+test=idle``
     - 0.3
     - BENCH PASS
   * - ``+test=resets``
     - 5.8
     - BENCH PASS
   * - ``+test=ucode``
     - 1.1
     - BENCH PASS
   * - ``+test=ring``
     - 4.0
     - BENCH PASS
   * - ``+test=random +seed=1``
     - 1.3
     - BENCH PASS
   * - ``+test=serialize`` (own)
     - 2.1
     - BENCH PASS
   * - ``+test=workload +serialize`` (own)
     - 0.4
     - BENCH PASS, ``FIGURE ops_per_kcycle 1116``

The twelve runs of the list took 17.3 s together, so the ring run's serialize
phases add 2.8 s. The times are wall-clock on a shared machine and vary by some
tenths of a second.

The ring run ends with these lines::

   serialize: short core resets against a write of 1: 0 status 0 and set, 6 status 0 and cleared, 6 status 1 and not set, 2 status 1 and set
   serialize: 25561 groups of one instruction, 14893 of more

In the core reset phase an access sent three or more ring edges before the
release was answered with status 1, and one sent two or fewer before it with
status 0. Every pulse of the short reset phase reached the core, so a write
answered with status 0 ahead of the pulse was cleared by it. Two writes answered
with status 1 were done, which the interface allows.

Workload with the control at 1
------------------------------

With ``serialize`` at 1, ``+test=workload +serialize`` gives 1,116 operations
per 1,000 cycles (4,465 operations in 4,000 groups over 4,000 cycles). A group
still leaves every cycle, but with one instruction, and the workload's cracked
instructions give the operations above one per group.

Bad designs
-----------

Two bad designs were built from the patched RTL, and ``+test=ring`` and
``+test=serialize`` were run on each with the 1.1 bench.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Design
     - ``+test=ring``
     - ``+test=serialize``
     - First error
   * - Serialize term removed from ``closing[c]`` in the group former
     - fails in 0.8 s
     - fails in 0.1 s
     - Ring run: ``tag 22 holds 4 instructions 1 cycles after the serialize
       response started``, at the first set in traffic
   * - Register also cleared by the ring reset (``core_side_reset``)
     - fails in 2.4 s
     - fails in 1.2 s
     - Serialize run: ``group differs from the stream``, a group of two
       instructions (slots 2 to 4 of one fetch group) where one was expected,
       at the first ring reset with the control at 1

Both failures come from the new checks. The first is the log check of the groups
shown after R, the second the model's plan with the value kept through the ring
reset. The bench stops at its first model error, as the release bench does.

Not run
-------

The 1.1 bench was not run in the simulator of the team flow, on netlists, with
``DECODE_LANES`` 6 or 7, or in the four-state bench, and the sign-off command
was not run on it. Coverage and the mutant draw of the patched RTL were not
measured. The release bench was not run again on the release RTL.
