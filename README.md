# banting-disp

Banting-disp is the dispatch group former and instruction cracking block of a
server core. It takes eight predecoded Power ISA instructions per cycle from
fetch into a 64-entry instruction buffer, cracks load and store with update into
two operations in eight decode lanes, forms groups of up to five operations
under the issue rules, and sends one group per cycle to rename. Load and store
multiple and the string instructions run through a microcode sequencer whose
store is patched over the register ring. A 64-group completion table takes eight
finish reports per cycle, commits in order and takes flushes. The block is laid
out flat on ASAP7 with M8 and M9 removed and is timed at 900 MHz at SS.

![Routed layout](runs/layout.png)

The design is **not signed off**. Release 1.2 (commit 62c87fb,
`runs/compact.rst`) is the compact derivative: release 1.1's function laid
out again from synthesis on a 17,075 um2 die at 65% starting utilization,
described below. Release 1.1 (commit e59496b,
`runs/eco_serialize.rst`) adds a bring-up control, the serialize bit of ring
register 1, as an ECO on the routed layout of release 1.0.1, and is described
below. Release 1.0.1 (commit 7356a76,
`runs/release_1_0_1.rst`) passes every check of the sign-off command but one,
the router rule item, which the command cannot run on the derived technology.
It stands in `signoff/pending`, and the project's own router rule check stands
in for it and passes. Release 1.0.1 is the layout of release 1.0 (commit
55325a9, `runs/release_1_0.rst`) with the locked die aspect goal corrected. RTL
freeze is declared at commit 9b86a4b (`doc/specification.rst`, Status). Since
then the RTL has changed for three review cases (7-bit tags, reset synchronizers
with two plain flops, and the flush compare that the wider tag needed), recorded
in `runs/review_cases.rst`.

## Targets and measured results

The figures come from the release 1.0.1 run: `make signoff SIGNOFF_FLAGS=--record`
in a clean clone at 7356a76 (`runs/release_1_0_1.rst`, `runs/signoff.csv`), on
the same layout as release 1.0 and run r14 of `runs/outline_closure.rst`, with
the own checks that `make signoff` runs after the command. The mutant figures
come from sign-off's testbench items at f4940b3 (`runs/mutants.rst`), with the
same bench as 7356a76.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.111 ns, setup uncertainty 33 ps, 5% OCV | setup slack +33.9 ps | 1.0.1 | met |
| Hold at SS and FF | uncertainty 8 ps | hold slack +26.1 ps (SS), +7.2 ps (FF) | 1.0.1 | met |
| Ring clock and scan shift | 100 MHz | both modes met (shift hold +7.2 ps at FF) | 1.0.1 | met |
| Port budgets | fetch 500, finish and flush 555, rename 445, commit 500 ps, ring 40% | `sdc` and `constrained` pass | 1.0.1 | met |
| Throughput | one 5-operation group per cycle | 5000 operations per 1,000 cycles | testbench `+test=workload`, 1.0.1 | met |
| Latency | at most 10 cycles | 6 cycles | testbench `+test=latency`, 1.0.1 | met |
| Outline | about 1.6:1, long edges N and S, 52% starting utilization | core 178.20 x 111.78 um (1.59:1) at 52.1%; die 182.52 x 116.10 um, 21,191 um2, aspect 1.572 | sign-off's goals, `make floorplan-check`, 1.0.1 | met |
| Static IR drop | 3% per rail | VDD 2.78% (19.4 mV), VSS 2.71% (19.0 mV) (estimate: typical-only macro views) | 1.0.1 | met |
| Idle power, standard cells | 15% of full load | 5.7% (0.839 of 14.720 mW) | `make check-idle-power`, 1.0.1 | met |
| Root gates' stop and wake counts | the specification's table (Clock gating and idle) | 76 checks, 0 misses on the RTL, the synthesized and the final netlist | `make check-gate-enables`, 1.0.1 | met |
| Vt mix | SLVT at most 25% of cells | 6.2% of the final netlist's 36,204 cells | `make check-vt`, 1.0.1 | met |
| Pin sides | fetch N, rename S, finish, flush, commit E, ring W | all 1,339 pins on their edges in bit order | `make floorplan-check`, 1.0.1 | met |
| Removed layers | no shape on M8, M9, V7, V8 | 0 shapes | `make check-layers`, 1.0.1 | met |
| Scan | 16 chains under 500 flops | 15 x 359 or 360 on `clk`, 1 x 309 on `ring_clk`, all shift | `make check-scan`, 1.0.1 | met |
| Port skew | 5% of the period or 30 ps | 7.7 ps (SS), 13.0 ps (FF) | `make check-clocks`, 1.0.1 | met |
| Macro clock lead | 40 to 50 ps | 40.9 to 50.1 ps at FF, 61.6 to 84.6 ps at SS | `make check-clocks`, 1.0.1 | met at FF only |
| Reset paths | no asynchronous edge into synchronous resets | 8 clear flops, each to one D pin | `make check-reset-paths`, 1.0.1 | met |
| DRC and LVS | no class beyond a stock block's | pass | 1.0.1 | met |
| Testbench, coverage, mutants | 90% lines and branches; 85% of all and 70% of control mutants | 100% and 100%; 27 of 30 and 17 of 20 | 1.0.1; mutants at f4940b3 | met |
| Router rules | no marker | sign-off item cannot run (DRT-0233 on V9); own check 0 markers | `make check-routing`, 1.0.1 | open (tool) |
| Global routing | no overflow before detailed routing | 4 single-track overflows over adjusted capacity, all with free tracks; detailed routing 0 violations | flow reports, 1.0.1 | open |

Cell count: 28,954 cells after synthesis and 36,204 placed with `DECODE_LANES`
= 8, the upper end of the accepted 6 to 8 and the value nearest the planned
50,000. A decode lane came out at about 614 cells against the plan's 3,125
(`make cells-by-unit`). Fewer lanes would also cost throughput on cracked code
with taken branches, 4.7% of the operations at 6 lanes and 1.6% at 7 (`make
lane-count`, specification section "Cells and decode lanes"). Every figure that
rests on the macros' typical-only views is an estimate.

## Release 1.1: the serialize control

Release 1.1 adds the serialize control, bit 0 of ring register 1 (*Banting-disp
interface*, Serialize control), which makes the group former close every group
after one instruction. It is made as a functional ECO on the routed layout of
release 1.0.1: the RTL and testbench changes are patches in `eco/serialize/`,
applied to copies under `build/serialize`, and the frozen design of release
1.0.1 builds as before. `make serialize` builds the ECO layout in under two
minutes: the patched RTL's synthesis, an 87-cell gate-level patch found on the
release's routed netlist, placement of the new cells with every start cell
locked, incremental routing and a repair that may touch only the new cells.
`make signoff` and `make handoff` cover both builds. The configuration
`signoff/banting_disp_serialize.toml` includes the same locked limits and adds
a frozen table against the release's final layout and goals on the ECO's size.
Sign-off gives SIGNOFF OPEN for it too, with the router rule item alone open
for the same fault of the command, so release 1.1 is **not signed off** either.

The figures of release 1.1 come from `make serialize-signoff
SIGNOFF_FLAGS=--record` in a clean clone, after `make signoff` had built both
layouts and signed off release 1.0.1 there (`runs/eco_serialize.rst`, The
recorded run).

| Target | Limit | Release 1.0.1 | Release 1.1 |
|---|---|---|---|
| Setup at SS | 1.111 ns | +33.9 ps | +15.5 ps |
| Hold at FF, SS | uncertainty 8 ps | +7.2, +26.1 ps | +7.3, +26.1 ps |
| Throughput, control at 0 | 5,000 operations per 1,000 cycles | 5,000 | 5,000 |
| Throughput, control at 1 | (measured) | not applicable | 1,116 (one instruction per group) |
| Latency | at most 10 cycles | 6 | 6 |
| Static IR drop | 3% per rail | 2.78%, 2.71% | 2.78%, 2.71% (estimate) |
| Idle power | 15% of full load | 5.7% | 5.7% |
| SLVT share | at most 25% | 6.2% | 6.3% |
| Scan | 16 chains under 500 flops | all shift | all shift, chain 3 one flop longer |
| Port skew | 30 ps | 7.7, 13.0 ps | 7.7, 12.9 ps |
| Testbench, coverage, mutants | 90%; 85% and 70% | 100%; 27 of 30, 17 of 20 | 100%; 27 of 30, 17 of 20 |
| Equivalence | the netlist equals its RTL | pass | pass, also to the patched RTL by `make serialize-equivalence` |
| Frozen ports, pins, pin order, outline, start-cell placement | unchanged | not applicable | unchanged |
| ECO goals | cells added at most 100, moved 0, nets rerouted at most 500 | not applicable | 95, 0, 180 |
| Router rules | no marker | open (tool); own check 0 markers | open (tool); own check 0 markers |

## Release 1.2: the compact derivative

Release 1.2 has release 1.1's function, the serialize control included, on a
smaller outline for the cost-reduced chip (*Banting-disp compact derivative*).
It is a full build from the synthesis of the same patched RTL: a core of
159.516 x 99.90 um at 65.1% starting utilization, a die of 163.836 x 104.22 um
(17,075 um2, 19% less than the release's), with the same ports, port sides and
pin order along each edge. The release's macro arrangement is kept. Global
routing overflow was worked at its causes in trials judged at global route:
density caps on the band under the microcode row and on the rows above it,
the rename span reaching under the completion table, and each buffer pair's
fetch pins over its pin channel took the overflow from 287 to 56 gcell edges,
each one track over the adjusted capacity with free tracks left, and detailed
routing ends with 0 violations (`runs/compact.rst`). `make compact` builds it,
`make compact-signoff` signs it off alone with its own checks, and `make
signoff` and `make handoff` cover all three builds. The configuration
`signoff/banting_disp_compact.toml` includes the locked limits of the
derivative, which add a die of at most 17,100 um2 to the block's. Sign-off
gives SIGNOFF OPEN for it, with the router rule item alone open for the same
fault of the command, so release 1.2 is **not signed off** either.

![Routed layout of release 1.2](runs/compact_layout.png)

The figures of all three builds come from `make signoff
SIGNOFF_FLAGS=--record` in a clean clone at 62c87fb (`runs/compact.rst`, The
recorded run, and `runs/signoff.csv`), with the own checks that it runs on each
final layout. The kernel stopped the serialize run there for lack of memory,
with three sign-off runs and CI on the machine, and `make serialize-signoff
SIGNOFF_FLAGS=--record` ran it again in the same clone; `make signoff` now runs
two at a time. The clean build gave release 1.0.1's final DEF with the digest
209ca675d5a9 and release 1.1's ECO layout as before, and both signed off with
the figures of their own records (release 1.1: setup +15.5 ps, hold +7.3 ps,
95 cells added, 0 moved, 180 nets rerouted, frozen items kept).

| Target | Limit | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Die area | at most 17,100 um2 (1.2), 21,400 um2 (1.1) | 21,191 um2 | 17,075 um2 |
| Starting utilization | at least 65% (1.2), 52% (1.1) | 52.1% | 65.1% |
| Aspect, long edges N and S | 1.5 to 1.7 | 1.572 | 1.572 |
| Setup at SS | 1.111 ns | +15.5 ps | +33.0 ps |
| Hold at FF, SS | uncertainty 8 ps | +7.3, +26.1 ps | +6.4, +20.6 ps |
| Throughput, latency | 5,000 operations per 1,000 cycles, at most 10 cycles | 5,000, 6 | 5,000, 6 |
| Static IR drop | 3% per rail | 2.78%, 2.71% | 2.90%, 2.88% (estimate) |
| Idle power | 15% of full load | 5.7% | 5.6% |
| SLVT share | at most 25% | 6.3% | 6.5% |
| Scan | 16 chains under 500 flops | all shift | all shift |
| Port skew | 30 ps | 7.7, 12.9 ps | 11.1, 8.8 ps |
| Macro clock lead at FF | 40 to 50 ps | 40.9 to 50.1 ps | 41.4 to 50.4 ps |
| Global routing overflow | none | 4 edges | 56 edges, all with free tracks |
| DRC, LVS, removed layers | pass, no shape on M8, M9, V7, V8 | pass | pass |
| Testbench, coverage, mutants | 90%; 85% and 70% | 100%; 27 of 30, 17 of 20 | 100%; 27 of 30, 17 of 20 |
| Router rules | no marker | open (tool); own check 0 markers | open (tool); own check 0 markers |

## Open items

- Sign-off's router rule check stops on the derived technology (DRT-0233 on the
  kit's V9 layer, which keeps no via once M9 is gone). Given the flow's final
  database instead of or beside the DEF, the command refuses the layout tool's
  database for its newer schema, and stops on DRT-0233 again with one written
  by OpenROAD. Our own router rule check (`make check-routing`) stands in.
- Global routing ends with 4 single-track overflows over the adjusted capacity,
  at the microcode row and the band under it. Eight trial changes (placement
  density, routing strips, channel widths, strap widths, pin spans,
  congestion rounds) moved the count between 1 and 134 without reaching 0
  (`runs/outline_closure.rst`). Detailed routing ends with 0 violations.
- The macro clock branch leads by 40 to 50 ps at FF, where hold binds, and by
  more at SS, since every delay of the tree scales alike.
- Six mutants survive sign-off's draw, the same six as before: 27 of 30 and 17
  of 20 are caught (`runs/mutants.rst`, run at f4940b3). The three clock-gate
  hold terms (one of them drawn in both sets) change only clock activity, which
  sign-off's testbench may not look at. `make check-gate-enables` checks every
  root gate's edges against the specification's stop and wake counts and fails
  on these terms on the RTL and the synthesized netlist, but sign-off does not
  count it. The outputs now hold while they are not valid and the testbench
  checks that in every cycle: the GCT record bit mutant and the former's
  `fits[7]` change no output in any cycle, valid or not. The crossbar's branch
  flag is reached only by a class-3 template, which the interface forbids. None
  of the six is proved: the equivalence check (`make prove-variants`) compares
  memory pins also while nothing is written, and it gave no answer in time for
  the former and the ring hold.
- The ring crossing's reset rules hold with at least three `clk` edges in each
  `ring_clk` period (the crossing model, `doc/protocol_models.rst`), and
  functional mode has nine. Scan capture, with both clocks at 100 MHz and direct
  resets, is covered only by the testbench.
- Release 1.1: the attempt to prove its netlist with the control held at 0
  equal to release 1.0.1's, with the ring held idle (`make
  serialize-control-zero`), gave no answer within 701 s. The loop's worst path
  at SS now passes four of the patch's gates, and setup fell from +33.9 to
  +15.5 ps. The 1.1 testbench did not run in the simulator.
- Release 1.2: global routing ends with 56 gcell edges one track over the
  adjusted capacity, over the east sides of the microcode pair 2/3 and in the
  rows above the microcode row (`runs/compact.rst`, Overflow left). Static IR
  drop reads 2.90% on VDD, which leaves the chip's grid 0.7 mV of the 3% unless
  the chip's budget gives the block's level a share of its own (*Banting-disp
  integration notes*, The compact derivative). The macro clock lead at FF is
  50.4 ps at `gen_ibuf_ram[2]`, 0.4 ps over the specification's window.
- The RTL changed after the freeze for review cases R20 to R22
  (`doc/design_review.rst`). The equivalence check of the old and new flush
  compare gave no answer within 1,800 s (`runs/mutants.rst`), and the
  testbench stands for it.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout and the team's synthesis,
layout, simulation and equivalence tools. `tools/README.rst` names them, their
versions and which one runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing (`.ci/run`): the testbench under sign-off, synthesis, placement with its checks, equivalence of the placed netlist, sign-off's early checks and the floorplan and scan check, on the release and on the compact derivative's global placement |
| `make` | Every stage from the committed files to the GDS, with the ECO stage on the routed database, each redone only when its inputs' content changes |
| `make signoff` | The whole sign-off run on the three final layouts, release 1.0.1, the serialize ECO and the compact derivative, two at a time, each followed by the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make handoff` | The hand-off views in `build/handoff`, those of release 1.1 in `build/handoff_serialize` and those of release 1.2 in `build/handoff_compact` (GDS, abstract, netlists, timing models, SPEF, constraints, timing and IR reports, scan chains), then their own checks; it needs the IR reports of `make signoff` (*Banting-disp integration notes*, Rebuilding the views) |
| `make sim` | The testbench in Verilator and in the simulator |
| `make lane-count` | Operations and groups per 1,000 cycles at 6, 7 and 8 decode lanes, on the workload and on cracked code |
| `make check-reset-paths` | Reset pins reach only the synchronizers' clear pins, on the synthesized netlist (also in CI) |
| `make check-gate-enables` | The root clock gates' edges against the stop and wake counts of the specification, on the RTL and on the synthesized and final netlists |
| `make check-xcheck` | The four-state run from all X through reset on the final netlist with the kit's cell models (`make bench-xcheck` runs it on the RTL) |
| `make floorplan-check` | Outline, macros, pins, supply pins, layers and scan chains of the global placement, with the starting utilization (also in CI) |
| `make floorplan-check-final` | The same on the final layout, where the halos are judged and the utilization is reported but not judged. `FLOORPLAN_CHECK_REFERENCE_DEF` adds the comparison of macros and rows with a reference layout, and `SPARE_MAP` counts the spare cells apart |
| `make check-abstract-same` | A build's abstract (`ABSTRACT_CANDIDATE`) against the release abstract it must replace (`ABSTRACT_REFERENCE`) |
| `make check-scan check-idle-power check-clocks check-routing check-layers check-vt` | The project's own checks of the final layout |
| `make own-checks-release`, `make own-checks-serialize` | Every own check on that build's final layout, with the build's own RTL, synthesis and netlists, results in `build/checks` and `build/serialize/checks` (part of `make signoff`) |
| `make cells-by-unit` | Cells of each module, from a synthesis that keeps the hierarchy |
| `make picture` | Redraws `runs/layout.png` from the final layout |
| `make model` | The protocol models (outside CI) |
| `make serialize` | Release 1.1: the serialize ECO on the routed layout, to GDS (also part of `make`) |
| `make serialize-signoff` | Release 1.1's sign-off, then every own check on the ECO layout and the equivalence of its netlist (also part of `make signoff`) |
| `make serialize-bench` | The 1.1 testbench in Verilator, its 12 runs and two own runs |
| `make serialize-control-zero` | The attempt to prove the ECO netlist with the control at 0 equal to the release's (outside CI) |
| `make compact` | Release 1.2: the compact derivative from the serialize RTL's synthesis to GDS (also part of `make`) |
| `make compact-signoff` | Release 1.2's sign-off and its own checks (also part of `make signoff`) |
| `make compact-handoff` | Release 1.2's hand-off views in `build/handoff_compact` (also part of `make handoff`) |
| `make compact-picture` | Redraws `runs/compact_layout.png` from the derivative's final layout |
| `make own-checks-release`, `own-checks-serialize`, `own-checks-compact` | Every own check on one build's final layout |
| `make prove-variants` | Each patched RTL copy in `tests/cases/variants`, synthesized and checked for equivalence with the design (outside CI) |
| `make check-cases` | Each own check on a damaged copy of its input, made by the recipes in `tests/cases`. It passes only when every check fails with its expected failure line (outside CI, after `make` and `make handoff`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The SystemVerilog RTL, one module per file |
| `models/` | Behavioural models of the SRAM macros with their LEF pins |
| `tb/` | The testbench and its reference model |
| `constraints/` | Constraints by mode (`func`, `shift`) and for the layout |
| `flow/` | Flow settings and the floorplan, grid, pin, scan and clock scripts |
| `scripts/` | Technology derivation and the project's own checks |
| `tools/` | Everything that names the team's tools |
| `tests/cases/` | The project's own test inputs: RTL variants and the damage recipes of the own checks |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `model/` | Murphi models of the ring crossing and the dispatch and flush protocol |
| `doc/` | Specification, interface, floorplan, design review, integration notes |
| `runs/` | The run table, run records and the layout picture |
| `eco/serialize/` | Release 1.1: the RTL and testbench patches, the ECO scripts, its design file and make include |
| `flow/compact/` | Release 1.2: the derivative's flow settings, its floorplan, pin and grid scripts, their settings and its make include |
