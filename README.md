# banting-disp

Banting-disp is the dispatch group former and instruction cracking block of a
server core. It takes eight predecoded Power ISA instructions per cycle from
fetch into a 64-entry instruction buffer, cracks load and store with update into
two operations in eight decode lanes, forms groups of up to five operations
under the issue rules, and sends one group per cycle to rename. Load and store
multiple and the string instructions run through a microcode sequencer whose
store is patched over the register ring. A 64-group completion table takes eight
finish reports per cycle, commits in order and takes flushes. The block is laid
out flat on ASAP7 with M8 and M9 removed and is timed at 900 MHz at SS, and
its 1 GHz speed grade at 1.000 ns. The current builds are release 1.3.2 at 900
MHz and release 1.4.1 at 1 GHz.

![Routed layout of release 1.4.1, the 1 GHz speed grade with the completion table's change, on release 1.0.1's outline and pins](runs/grade_early_report_layout.png)

No build is **signed off**. Every build gives SIGNOFF OPEN, with the router rule
item open because sign-off's router checker stops on the derived technology
(`signoff/pending`). Our own router rule check stands in and finds no marker.
Releases 1.4 and 1.4.1 also have their testbench items open, for a race of the
locked testbench at a clk period of exactly 1.000 ns (open items).

Releases 1.0 to 1.4 carry a defect of the completion table: a finish report
that arrives the cycle before its group is on the rename port is taken, so a
group can commit unreported or with the entry's previous record
(`runs/early_report.rst`). Releases 1.3.2 and 1.4.1 ignore such a report, as
*Banting-disp interface* states, and take the place of releases 1.3.1 and 1.4.

## Releases

| Release | Commit | What it is | Record | Verdict |
|---|---|---|---|---|
| 1.0 | 55325a9 | The block at its specified outline | `runs/release_1_0.rst` | SIGNOFF OPEN (router rules, tool, and the aspect goal that 1.0.1 corrected) |
| 1.0.1 | 7356a76 | 1.0's layout with the die aspect goal corrected | `runs/release_1_0_1.rst` | SIGNOFF OPEN (router rules, tool) |
| 1.1 | e59496b | The serialize control (ring register 1) as an ECO on 1.0.1's routed layout | `runs/eco_serialize.rst` | SIGNOFF OPEN (router rules, tool) |
| 1.2 | 62c87fb | The compact derivative: 1.1's function on a 17,075 um2 die | `runs/compact.rst` | SIGNOFF OPEN (router rules, tool) |
| 1.3 | 6707575 | The tape-out base: 1.1's function from synthesis at 1.0.1's outline, drop-in for its abstract, with spare cells for metal-only changes | `runs/spares.rst` | SIGNOFF OPEN (router rules, tool) |
| 1.3.1 | 3af8311 | The single_store control (ring register 1, bit 1) as a metal-only change on 1.3's routed layout, with 45 spare cells | `runs/single_store.rst` | SIGNOFF OPEN (router rules, tool) |
| 1.4 | 9a8332d | The 1 GHz speed grade: 1.3.1's function from synthesis at 1.000 ns, drop-in for 1.0.1's abstract, with 1.3's spare fabric | `runs/grade.rst` | SIGNOFF OPEN (router rules, tool; bench run, gate-level runs, coverage and mutants for the testbench's race at exactly 1.000 ns) |
| 1.3.2 | 9c3a7df | 1.3.1 with the completion table's early finish reports ignored, as an ECO with 79 new cells on 1.3.1's routed layout | `runs/early_report.rst` | SIGNOFF OPEN (router rules, tool) |
| 1.4.1 | 9c3a7df | 1.4 with the same change, as an ECO with 79 new cells on 1.4's routed layout | `runs/early_report.rst` | SIGNOFF OPEN (router rules, tool; bench run, gate-level runs, coverage and mutants for the testbench's race at exactly 1.000 ns) |

The documents describe each build: *Banting-disp specification* and
*Banting-disp interface* the function, *Banting-disp floorplan* the
release's layout, *Banting-disp compact derivative* and *Banting-disp
tape-out base* the later builds, and *Banting-disp integration notes* what a
chip needs from each.

## Targets and measured results

The figures of releases 1.0.1 to 1.3.1 come from `make signoff
SIGNOFF_FLAGS=--record` in a clean clone at 3af8311, which built all five
layouts and gave releases 1.0.1 to 1.3 the final DEFs and figures of their own
records (`runs/single_store.rst` and `runs/signoff.csv`). Release 1.4's come
from `make signoff SIGNOFF_FLAGS=--record` in a clean clone at 84aa5f8, which
built all six layouts, gave releases 1.0.1 to 1.3.1 their recorded DEF digests
and the grade its figures, and from `make grade-signoff SIGNOFF_FLAGS=--record`
in a clean clone at 9a8332d, after the key of one pending row was corrected (the
same layout, 92257a259da0, and the verdict). Own checks are those that `make
signoff` runs on each final layout, and 1.4's loop and flush compare slacks are
our own timing (`make grade-class-slack`). The figures of releases 1.3.2 and
1.4.1 come from `make signoff SIGNOFF_FLAGS=--record` in a clean clone at 9c3a7df,
which built all eight layouts, kept the six released DEF digests and figures, and
gave each build SIGNOFF OPEN on its pending rows alone (`runs/early_report.rst`). Figures that rest on the macros' typical-only views
are estimates.

| Target | Limit | 1.0.1 | 1.1 | 1.2 | 1.3 | 1.3.1 | 1.4 | 1.3.2 | 1.4.1 |
|---|---|---|---|---|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 1.111 ns (1.000 ns for 1.4 and 1.4.1), uncertainty 33 ps | +33.9 ps | +15.5 ps | +33.0 ps | +42.2 ps | +41.3 ps (loop +62.2 ps) | +27.8 ps at 1.000 ns (loop +30.9 ps, flush compare +29.9 ps, own timing) | +40.9 ps; +329 ps through the new cells (own timing) | +27.7 ps at 1.000 ns; +207 ps through the new cells (own timing) |
| Hold at FF, SS | uncertainty 8 ps | +7.2, +26.1 ps | +7.3, +26.1 ps | +6.4, +20.6 ps | +7.3, +15.5 ps | +7.3, +15.5 ps | +9.3, +26.4 ps | +7.3, +15.5 ps | +9.3, +26.4 ps |
| Ring clock, scan shift | 100 MHz | met | met | met | met | met | met | met | met |
| Port budgets | fetch 500, finish and flush 555, rename 445, commit 500 ps, ring 40% | met | met | met | met | met | met, the same picoseconds | met | met, the same picoseconds |
| Throughput, latency | one 5-operation group per cycle, at most 10 cycles | 5,000 per 1,000 cycles, 6 | 5,000, 6 | 5,000, 6 | 5,000, 6 | 5,000, 6 (4,593 with the control at 1) | 5,000, 6 (4,575 with the control at 1) | 5,000, 6 | 5,000, 6 |
| Outline | about 1.6:1, long edges N and S, die at most 21,400 um2 (17,100 for 1.2) | 21,191 um2, 1.572, 52.1% | same | 17,075 um2, 1.572, 65.1% | 21,191 um2, 1.572, 52.0% with the spares apart | as 1.3 | as 1.3, 52.3% with the spares apart | as 1.3 | as 1.3 |
| Static IR drop (estimate) | 3% per rail | 2.78%, 2.71% | 2.78%, 2.71% | 2.90%, 2.88% | 2.79%, 2.69% | 2.79%, 2.69% | 2.92%, 2.89% | 2.79%, 2.69% | 2.92%, 2.89% |
| Idle power, standard cells | 15% of full load | 5.7% | 5.7% | 5.6% | 5.5%, spares counted | 5.5%, spares counted | 6.1%, spares counted | 5.5%, spares counted | 6.1%, spares counted |
| Vt mix | SLVT at most 25% | 6.2% | 6.3% | 6.5% | 8.6% | 8.6% | 8.6% | 8.6% | 8.6% |
| Scan | 16 chains under 500 flops that shift | met | met | met | met, 147 spare flops outside the chains | met, the used spare flop in a chain, 146 spare flops outside | met, 165 spare flops outside the chains | as 1.3.1, chains unchanged | as 1.4, chains unchanged |
| Port skew at SS, FF | 30 ps | 7.7, 13.0 ps | 7.7, 12.9 ps | 11.1, 8.8 ps | 8.0, 11.1 ps | 7.9, 11.1 ps | 6.6, 11.3 ps | 7.9, 11.1 ps | 6.6, 11.3 ps |
| Macro clock lead at FF | 40 to 50 ps | 40.9 to 50.1 ps | 40.9 to 50.1 ps | 41.4 to 50.4 ps | 42.8 to 49.1 ps | 42.8 to 49.1 ps | 40.4 to 48.2 ps | 42.8 to 49.1 ps | 40.4 to 48.2 ps |
| Global routing overflow | none | 4 edges | 4 edges | 56 edges | 11 edges | 1.3's wiring kept; 0 on the 85 changed nets | 9 edges, none at a spare (at most 1.3's 11) | 1.3.1's wiring kept; 142 nets routed again, 0 router violations | 1.4's wiring kept; 142 nets routed again, 0 router violations |
| DRC, LVS, no shape on M8, M9, V7, V8 | pass | pass | pass | pass | pass | pass | pass | pass | pass |
| Testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%; 27 of 30, 17 of 20 | 100%; 27 of 30, 17 of 20 | 100%; 27 of 30, 17 of 20 | 100%; 27 of 30, 17 of 20 | 100%; 27 of 30, 17 of 20 | 15 of 16 runs; test=ring, coverage and mutants open for the testbench's race at exactly 1.000 ns; lockstep with 1.3.1's RTL on every run at 1.111 ns | 100%; 27 of 30, 17 of 20, with the early-report test | 15 of 16 runs, as 1.4; lockstep with 1.3.2's RTL, 44 runs |
| Drop-in for 1.0.1 | ports, pins, pin order, outline, macros, rows, abstract | not applicable | ports to outline and every start cell kept | not a drop-in | ports, pins, pin order, outline, macros, rows and abstract the same | as 1.3; cells, places, base layers, clock tree, M7 and V6 of 1.3 kept | ports, pins, pin order, outline, macros, rows and abstract the same | ports, pins, pin order, outline, macros, rows and abstract the same; every cell and the clock tree of 1.3.1 kept, 79 cells added | ports, pins, pin order, outline, macros, rows and abstract the same; every cell and the clock tree of 1.4 kept, 79 cells added |
| Spare reach | 20 gates and 2 flops within 15 um of every register | not applicable | not applicable | not applicable | met (1,722 spares in 135 clusters) | 1,677 spares left, 41 registers below the class | met (1,953 spares); former's flags within 6 um of its AOI21 and NOR2, twice 1.3's | 1,677 spares left, none used | 1,953 spares, none used |
| Router rules | no marker | open (tool); own check 0 markers | same | same | same | same | same | same | same |

## Open items

- Sign-off's router rule check stops on the derived technology (DRT-0233 on the
  kit's V9 layer). Our own check (`make check-routing`) stands in.
- Global routing ends with one-track overflows over the adjusted capacity, all
  with free tracks, in every build (4, 4, 56 and 11 edges), at the microcode
  store's pin edges and the band under it. Detailed routing ends with 0
  violations (`runs/outline_closure.rst`, `runs/compact.rst`,
  `runs/spares.rst`).
- Release 1.3's spare fabric is 4.5% of the placed cells, about twice the
  plan's estimate, because the reach class must hold at every register. One
  spare stage on the flush compare costs 35 to 37 ps at SS and leaves 3 ps
  (estimate).
- The macro clock lead meets its 40 to 50 ps window at FF, where hold binds,
  but not at SS (64.5 to 83.8 ps in release 1.3), since every delay of the
  tree scales alike. Release 1.2's lead at FF is 0.4 ps over the window at one
  macro, and its IR drop leaves the chip's grid 0.7 mV of the 3%.
- Release 1.3.1 used 45 spares; with them taken out, 41 registers between the
  ring station and the former fall below the reach class, and the former's
  fabric is short of AOI21 and NOR2 for a further change there
  (`runs/single_store.rst`). Its loop lost 7.6 ps (+69.8 to +62.2 ps).
- Six mutants survive sign-off's draw (`runs/mutants.rst`). The control-at-0
  proof of release 1.1 and the proof of the new flush compare gave no answer
  in time; the testbench stands for both.
- Releases 1.3.2 and 1.4.1 add 79 cells beside the completion table, so a chip
  that took the masks of release 1.3 or 1.4 makes every mask again. A patch
  from the spare fabric needed 48 compares in one place, where the clusters
  hold one XOR2 each, and its timing estimate was -306 ps at 900 MHz and -215
  ps at 1 GHz (`runs/early_report.rst`). The new cells use no spare.
- The ring station's comment that the command registers are stable once the
  request is seen is not true of the command's valid bit. The crossing row of
  `u_ring.cmd_valid` states the argument that holds (`runs/crossing_rows.rst`),
  and the released RTL is left as it is.
- Releases 1.4 and 1.4.1: at exactly 1.000 ns the locked testbench puts a short core
  reset on a clk edge and miscounts the reset's edges, so `test=ring` fails
  (on release 1.3.1's RTL too) and sign-off's bench run, gate-level runs,
  coverage and mutant draw are open (`signoff/pending`). Our lockstep
  (`make lockstep`) shows the grade's outputs equal to release 1.3.1's in
  every cycle of every run at 1.111 ns and of random traffic with full-table
  flushes, and release 1.4.1's outputs equal to release 1.3.2's. The equivalence checker gave no answer on the whole block (the
  completion table's new flush compare needs the pointers' reachable states);
  three of the four changed units were proved alone (`tools/logs`).
- The IR drop of releases 1.4 and 1.4.1 is 2.92% of the 3% (estimate), at the top of the
  microcode pin channel, with M6 closer north and south of the microcode row.
  It leaves the chip's grid 0.08% of the drop that the two levels share. Its
  setup slack is +27.8 ps, and the fetch clock gate's enable from
  `flush_valid` moved by 46 ps between placements in the trials.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout and the team's synthesis,
layout, simulation and equivalence tools. `tools/README.rst` names them, their
versions and which one runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing (`.ci/run`): the testbench under sign-off, synthesis, placement with its checks, equivalence of the placed netlist, sign-off's early checks and the floorplan check. CI places the release, the compact derivative, the tape-out base and the 1 GHz grade to global placement, with the grade's early sign-off and floorplan check. For release 1.3.1 it applies both patches and synthesizes the RTL, and for releases 1.3.2 and 1.4.1 it applies the change and synthesizes both RTL copies. The routed layouts, the dry run, sign-off, the own checks, the lockstep and the equivalence runs are left to `make signoff` and the other targets of *Banting-disp make targets*. A clean clone of c9c99b3 passed all 17 steps in 8 min 27 s, beside the first layouts of a sign-off run in another clone |
| `make` | Every build from the committed files to the GDS |
| `make signoff` | Sign-off of the eight builds, two at a time, each followed by the project's own checks (`SIGNOFF_FLAGS=--record` records the figures); 113 minutes for the eight in a clean clone at 9c3a7df |
| `make handoff` | The hand-off views of every build, each in its own folder |
| `make check-cases` | Each own check on a damaged copy of its input |

*Banting-disp make targets* lists every target.
