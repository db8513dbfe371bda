Decode lane count and throughput
================================

``DECODE_LANES`` is 8 because the logic stays far below 50,000 cells at every
accepted count (*Cell count by stage*). This run adds what the lane count does
to throughput. We ran ``make lane-count`` at commit 19692c0, in a clean export
of that commit, on the RTL in the simulator. It runs each workload at 6, 7 and
8 lanes with seeds 1, 2 and 3, which is 18 runs, and every run must pass the
testbench's checks against the reference model before the table is printed.
The 8-lane runs use the design's own bench top, and the 6- and 7-lane runs use
the lanes top, which sets the parameter on the same RTL and the same model.

Workloads
---------

``+test=workload`` is the sign-off workload. Every fetch group is full, and
every group is four operations and a branch, some of them cracked. It measures
4,000 cycles after 300 cycles of fill.

``+test=cracked`` is code rich in load and store with update. Of every ten
instructions, on average, five are cracked loads or stores, one is a plain load
or store, two are fixed-point, one is floating-point or condition register and
one is a branch, half of them predicted taken. A taken branch ends its fetch
group, and the next fetch group starts at a random slot, as at a branch target,
so the slots after the branch and before the target are invalid. It measures
20,000 cycles after 300 cycles of fill.

Both runs return credits 0 or 1 cycle after each group and finish reports 0 to
6 cycles later, and they fail if the buffer holds fewer than 32 fetch groups
when the window opens, so neither fetch nor rename sets the figure. Each seed
goes to the testbench (``+seed``) and to the simulator.

Results
-------

Each run prints its window, for example::

   6 cracked      1      72446   18086   20000
   8 cracked      1      76355   18950   20000

which are operations, groups and cycles. Over the three seeds together:

=====  ===================  ===============  ==================  ==============  ===================
Lanes  Workload operations  Workload groups  Cracked operations  Cracked groups  Cracked ops / group
=====  ===================  ===============  ==================  ==============  ===================
8      5,000                1,000            3,811               946             4.03
7      5,000                1,000            3,749               928             4.04
6      5,000                1,000            3,633               904             4.02
=====  ===================  ===============  ==================  ==============  ===================

Figures are per 1,000 cycles. The workload gave 20,000 operations in 4,000
groups in every run. On the cracked code the seeds of one lane count lie
within 0.7% of each other, so the 4.7% that 6 lanes lose against 8 and the
1.6% that 7 lanes lose are well outside the spread. A second run of the target
gave the same 18 windows.

The loss is in groups per cycle, and the operations per group do not change.
We take this to mean that with fewer lanes a run that starts in the invalid
slots after a taken branch more often reaches no instruction, as the
specification's section on the group-rule loop expects. We did not check this
cycle by cycle. The workload holds cracked instructions too and loses nothing,
so cracking by itself does not need more lanes.

As a cross-check, the design's bench built in Verilator ran ``+test=cracked``
with seeds 1 to 3 at 8 lanes and gave 3,826 operations and 945 groups per
1,000 cycles. Its random sequence differs from the simulator's, and the figure
is within 0.4%.

Checks
------

The design's twelve runs in the simulator gave the same logs as at 50e0ff1,
except for the one line with the workload's window, and all twelve pass in
Verilator as well. The lanes build runs (workload, rules and random at 6, 7
and 8 lanes) pass. Sign-off's lock, design and bench checks pass on the
changed bench (``--only lock,design,bench``, 16 of 16 bench items,
``bench_ops_per_kcycle`` 5000).

``make lane-count`` was seen to fail twice on purpose. With the simulator
command replaced by ``false``, all 18 runs failed with no output and make
stopped with error 2 before the table. With the window line deleted from one
log, the table script printed ``FAIL: no measurement window`` and exited 1.

Not run
-------

- The 6- and 7-lane RTL was not synthesized or laid out, so their cell counts
  are still the plan's estimates, and they did not run in Verilator.
- No netlist was simulated.
- The windows hold no flush, microcoded instruction, rename stall or fetch
  gap, and only one mix of cracked code was run. The share of taken branches
  and the spread of their targets set the size of the loss.
- Sign-off's coverage and mutant checks were not run. Their runs are the
  design's twelve, whose logs did not change.
