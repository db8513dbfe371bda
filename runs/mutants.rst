Surviving mutants and the flush compare
=======================================

Sign-off's testbench items (``make signoff-bench``) ran on 50e0ff1 and passed
as in the recorded pass: every run of the bench, lines and branches at 100%
(1,075 and 408), and 27 of 30 mutants over all modules and 17 of 20 in control
logic caught. Six mutants survived, the same six as before. The testbench's
held-output checks of f4940b3 left these figures and survivors as they were
(`Held outputs and the gate check`_)::

   note: survivor 6 (all): rtl/op_crossbar.sv:129: 'has_branch | (group_slot_valid[j] & (group_ops[100*j + OP_CLASS +: 3] == CLASS_BRANCH))' stuck at 0, in the logic of u_crossbar.has_branch
   note: survivor 15 (all): rtl/activity_ctrl.sv:58: '!rst_n' stuck at 1 in '!rst_n | hold_q[2]', in the logic of u_activity.hold
   note: survivor 19 (all): rtl/gct.sv:185: u_gct.write_record_q[212] stuck at 0 in 'if (dispatch_valid) begin', in the logic of u_gct.write_record_q (Yosys's $mux, pin A, bit 212 of 256)
   note: survivor 91 (control): rtl/group_former.sv:175: u_former.fits[7] stuck at 1 in 'all_before & fits[c]', in the logic of u_former.in_run
   note: survivor 94 (control): rtl/activity_ctrl.sv:59: u_activity.ring_hold inverted
   note: survivor 109 (control): rtl/activity_ctrl.sv:58: '!rst_n' stuck at 1, in the logic of u_activity.hold

We looked for a test that follows *Banting-disp interface* and catches each
one, and found none. Where no legal stimulus can show a mutant, we wrote it as
a patch of the RTL (``tests/cases/variants``), synthesized the patched copy with
the design's own script and constraints, and ran the equivalence checker on its
netlist against the design's netlist (``make prove-variants``). The check
starts both designs from the reset with free registers, so a pass would mean
that no input sequence tells them apart. It compares the macros at their pins
in every cycle, also while a memory is not written. The runs had 2 threads
each, two at a time, with 900 s for a mutant and 1,800 s for the kept-entry
compare. The target itself defaults to 4 threads and 1,800 s. A patch that
changes only a comment was proved equal in 2 s, and mutant 6 below shows a real
difference. None of the six was proved. The log lines are in
``tools/logs/mutants.txt``.

What each survivor does
-----------------------

Mutant 6 clears the running branch flag after slot 3, so only a class-3
operation in slot 4 sets record bit 248. A group from the decode lanes has its
branch in slot 4 (*Banting-disp interface*, Group rules), and the cracked
second operation is fixed-point. Only a sequencer group can hold a class-3
operation in slots 0 to 3, through a class-3 template, and the interface
(Microcode sequencer) allows only a fixed-point T0 and load or store accesses.
A test would have to break that rule, so we wrote none. The equivalence checker
found this real difference, at record bit 248 of the record memory's write
data.

Mutants 15 and 109 are one change, since the ``!rst_n`` of line 58 feeds only
``hold``: the core reset hold stays on, and the five core root gates never
close. The checker stopped at a write data bit of instruction buffer memory 0.
The fetch input registers load on every clock of their domain and are written
on only with ``in_valid``, so with the gate open they take ``fetch_instr`` in
cycles where nothing is written. The checker stops at its first difference, so
the run says nothing about the ports.

Mutant 19 clears ``write_record_q[212]`` in cycles without a dispatch. The
register is written into the record memory only in the cycle after a dispatch,
when it holds the dispatched record, because ``write_q`` and the record load on
the same condition and clock. The checker found the difference at the record
memory's write data (memory 3, bit 20). We read the write enable as low in that
cycle from the RTL. The witness was not replayed to see it.

Mutant 91 is not the last candidate. Yosys numbers the unpacked ``fits`` from
the top, so ``fits[7]`` is candidate 0, and the mutated operand is the
``all_before`` that enters ``in_run[1]``: candidates 1 to 7 join the run
without candidate 0. In sign-off's mutated netlist the same signal, taken
before the mutation, also gives ``run_length[1]`` as ``fits[0] & !in_run[1]``,
so it is candidate 0's. A copy of the RTL with the other reading (``in_run[7]``
taken from ``in_run[6]``) fails ``+test=rules`` at once, because the head then
skips slot 0 of a fetch group that arrives after a run that ended at the
window's end. The real mutant acts only when candidate 0 does not fit.
``run_length[0]`` is then set, so there is no normal pick and the head stays. A
sequencer pick in such a cycle registers the lane selects, but the crossbar
sends the sequencer's operations while ``seq_q`` is set, and the next lane
group loads new selects. The checker gave no answer within 900 s, nor within
1,800 s, where it gave up after 1,205 s with 36 crossbar select registers in
doubt and no run on which a port differs.

Mutant 94 inverts the ring reset hold. The ring gate is then open for good once
the hold has run out, and during a ring reset it opens only with
``ring_in_valid`` or ``ring_busy``. A ring register whose reset value matters
either counts in ``ring_busy`` (port, beat count, FIFO count, request,
response, output valid) or is read only while one of those is set, so a ring
that was idle at the reset is already in its reset state. The checker gave no
answer within 900 s, nor within 1,800 s, where it gave up after 1,314 s. The
root gate of the ring was the only point in doubt, and no run made a port
differ.

Each of the six was also run in the simulator as sign-off built it, beside the
unmutated netlist in lockstep, through all 12 runs of the testbench, with every
core output but ``scan_out`` compared at every falling ``clk`` edge and the
ring outputs at every falling ``ring_clk`` edge. No output differed. The same
harness showed 40 differences in the rules run for mutant 3 (``in_run[1]``
stuck at 0), which the bench catches. The harness is not committed, because it
is built on sign-off's own mutated netlist.

Held outputs and the gate check
-------------------------------

Sign-off counts an output in every cycle, valid or not. The testbench now
checks that ``rename_tag``, ``rename_slot_valid``, ``rename_op``,
``commit_tag``, ``commit_record`` and ``ring_out_data`` keep last cycle's value
whenever their valid is low, in every cycle of every run, except the cycle after
a reset edge (*Banting-disp interface*, Outputs without valid). We saw the check
fail on three RTL copies that load these registers in every cycle: the rename
copy failed all 12 runs (``rename port changed with rename_valid low``), the
commit copy each of the three runs we gave it (workload, latency, rules), and
the ring copy all 12 (``ring_out_data changed to b32c with ring_out_valid low,
held ec71``).

We then looked at the two survivors that might change an output only while it
is not valid:

- Mutant 19 never reaches an output. The record memory takes
  ``write_record_q`` only with ``write_q``, which is high exactly in the cycle
  after a dispatch, when the register still holds the dispatched record. The
  mutant clears bit 212 one cycle later. The record on ``commit_record`` comes
  from the memory, so no output differs in any cycle.
- Mutant 91 never reaches an output either. With candidate 0 left out of
  ``in_run[1]``, candidates behind a candidate 0 that does not fit join the run.
  A lane pick needs candidate 0 to fit, so the run only matters in a sequencer
  pick, where the microcoded instruction at the head never fits. The crossbar
  then registers the wrong slot selects, but it sends the sequencer's
  operations and slot bits while ``seq_q`` is set, and the next pick loads the
  selects and ``seq_q`` together. The rename registers load only with
  ``group_valid``, so they hold through all of it.

Both patched copies (``former_fits0_dropped.patch``, ``gct_record_hold.patch``)
pass all 12 runs in the simulator with the held checks. No legal stimulus can
show either mutant at the ports. What they change is a register that nothing
reads in those cycles, the crossbar's select registers for 91 and the memory's
write data while it is not written for 19.

Mutants 15, 109 and 94 change only when the clocks run, which the testbench
under sign-off cannot see, since it may not reach inside the block. The own
gate check (``make check-gate-enables``, *Banting-disp specification*, section
"Stop and wake counts") watches the six root gates' outputs and fails on both
variants. It ran on the RTL and on each netlist in 1 to 2 s of simulation, 5 s
for the target:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Design
     - RTL
     - Synthesized netlist
     - Final netlist
   * - Design at this commit
     - 76 checks, 0 misses
     - 76 checks, 0 misses
     - 76 checks, 0 misses
   * - ``core_hold_stuck.patch`` (15, 109)
     - 42 misses
     - 42 misses
     - not built (no layout of the variant)
   * - ``ring_hold_inverted.patch`` (94)
     - 5 misses
     - 29 misses
     - not built (no layout of the variant)

The synthesized and final netlists are those of the release build. With the
core hold stuck, all five core gates run in every cycle after reset::

   GATE MISS u_cg_fetch: 200 edges from 63 to 263, the first at 63 (after reset)
   GATE MISS u_cg_ringcore: 200 edges from 63 to 263, the first at 63 (after reset)

With the ring hold inverted, the ring gate runs whenever the ring is idle::

   GATE MISS u_cg_ring: 43 edges from 19 to 61, the first at 19 (gct last, no ring traffic)
   GATE MISS u_cg_ring: 30 edges from 195 to 225, the first at 195 (full idle)

In the variant's synthesized netlist the ring gate is also shut through the
ring reset, because nothing in our bench drives ``ring_in_valid`` then. The ring
registers stay unknown, the unknown request to the store keeps the sequencer
and ring core gates open, and no ring access gets an answer. In the RTL copy
the same accesses are answered. We did not look further into that difference,
since both fail the check.

The GCT record bit
------------------

Bit 212 of the group record is bit 12 of slot 3's summary, which is bit 1 of
that slot's ``dst`` (*Banting-disp interface*, Group record). The interface
gives it to the back end on ``commit_record`` as the operation's dst, and the
back end needs it there. It is read: a copy of ``gct.sv`` in which the
dispatched record loads bit 212 as 0 fails ``+test=rules`` at the first commit
whose slot 3 dst has bit 1 set::

   ERROR: tb/disp_model_pkg.sv:679: model: cycle 5275: commit record of tag 69
       got      ... s3=b56b64 ...
       expected ... s3=b57b64 ...

What nothing reads is the value that the write register holds between writes,
which is all that mutant 19 changes.

The kept-entry compare
----------------------

f4b5221 rewrote the compare of the entries that a flush keeps, from the head
after the commit and the new tail to ``head_q`` and the flush distance. The two
forms agree whenever at most 64 groups are in flight, and differ in states
where ``tail_q - head_q`` is above 64, which no input sequence should reach
from the reset. A proof has to find that bound. We synthesized both forms with
the same script and settings
(``tests/cases/variants/gct_kept_before_f4b5221.patch`` restores the old line) and
ran the equivalence checker on the two netlists with a budget of 1,800 s. It
gave up without an answer after 1,161 s, with the 64 ``valid_q`` registers in
doubt and no run found on which the designs part. The compare is not proven,
and the testbench still stands for it.

We also tried the completion table alone in the open tools, with the old
compare beside the new one, the invariants of the table as assertions, and
assumptions for its neighbours: an allocation only with ``entry_free``, and a
dispatch only of a tag in flight (of the last tag given out, for the
k-induction) and never in a flush cycle. ABC's property-directed reachability
and a k-induction each ran 900 s with no answer. These scripts are not
committed. Without the flush assumption, a first run found a dispatch in a
flush cycle that sets a valid bit after the table has emptied. In the block the
crossbar masks its group in a flush cycle, so this cannot happen there.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Mutant
     - Change
     - Test
     - Equivalence run
   * - 6
     - Branch flag of slots 0 to 3 dropped
     - None that follows the interface
     - Not equivalent (exit 1), record bit 248 differs
   * - 15, 109
     - Core reset hold always on
     - None, only clock activity changes
     - Exit 1 at an instruction buffer write data pin
   * - 19
     - Record bit 212 cleared between writes
     - None, the memory is not written then
     - Exit 1 at a record memory write data pin
   * - 91
     - Candidate 0 left out of ``in_run[1]``
     - None, no pick uses it
     - No answer in 900 s or 1,800 s (exit 2)
   * - 94
     - Ring reset hold inverted
     - None found
     - No answer in 900 s or 1,800 s (exit 2)
   * - (f4b5221)
     - Kept compare before and after
     - The testbench passes on both
     - No answer in 1,800 s (exit 2)

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - First run
     - Final run
     - Held checks (f4940b3)
   * - Bench runs
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught (all, control)
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

``make sim`` passed all 12 runs in Verilator and in the simulator. The
testbench did not change. These runs are not in ``runs/runs.csv``, whose
columns are those of a layout.

The third column is ``signoff run signoff/banting_disp.toml --only
lock,design,bench,coverage,mutants`` on f4940b3, with its own out folder. It
passed all five items (bench 778 s, coverage 859 s, mutants 958 s, 16 min in
all) and named the same six survivors, with 2 mutants of the full draw and 1 of
the control draw proved equivalent and replaced, as before. The later commits
change only documents and the own gate check. With the held checks the 12 runs
take 13.3 s together in Verilator and 23.2 s in the simulator, and all pass.

Open
----

All six survivors stay, and the final sign-off run, on the same RTL and
testbench, names the same six, as does the run with the held checks. Mutants
15, 109 and 94 are caught by the own gate check, which sign-off does not count,
because its testbench may not look inside the block. Mutants 19 and 91 change
no output in any cycle, valid or not. Mutants 15, 109 and 19 change only what a memory
takes while it is not written, and the equivalence checker compares those pins
anyway. Mutants 91 and 94 need a longer search or hints, and the kept-entry
compare needs the bound on the groups in flight as an invariant. Mutant 6 is a
real difference that only a template outside the interface reaches.
