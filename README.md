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

The design is **not signed off**. The last whole sign-off run passed every check
but one, the router rule item, which cannot run on the derived technology and
stands in `signoff/pending` as a fault of the command. RTL freeze is declared at
commit 9b86a4b (`doc/specification.rst`, Status). Since then the RTL has changed
for three review cases (7-bit tags, reset synchronizers with two plain flops,
and the flush compare that the wider tag needed), recorded in
`runs/review_cases.rst`.

## Targets and measured results

Unless the row says otherwise, the figures come from the third full pass,
`signoff run --record` at commit a8e166a in a clean clone (`runs/signoff.csv`,
`runs/review_cases.rst`), which ended SIGNOFF OPEN with 27 checks passed and the
router rule item open. Its layout is the one that `make` builds from 4521962 (the
design files did not change between the two, and the final DEF is identical),
and the own checks ran on that layout.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.111 ns, setup uncertainty 33 ps, 5% OCV | setup slack +25.4 ps | third full pass | met |
| Hold at SS and FF | uncertainty 8 ps | hold slack +5.0 ps (FF) | third full pass | met |
| Ring clock and scan shift | 100 MHz | both modes met | third full pass | met |
| Port budgets | fetch 500, finish and flush 555, rename 445, commit 500 ps, ring 40% | `sdc` and `constrained` pass | third full pass | met |
| Throughput | one 5-operation group per cycle | 5000 operations per 1,000 cycles | testbench `+test=workload`, third full pass | met |
| Latency | at most 10 cycles | 6 cycles | testbench `+test=latency`, third full pass | met |
| Static IR drop | 3% per rail | VDD 2.33%, VSS 2.29% (estimate: typical-only macro views) | third full pass | met |
| Idle power, standard cells | 15% of full load | 5.8% (0.835 of 14.443 mW) | `make check-idle-power`, layout of 4521962 | met |
| Vt mix | SLVT at most 25% of cells | 5.8% after synthesis | `build/synth/cells.txt`, 4521962 | met |
| Outline | about 1.6:1 at 52% starting utilization | 190.08 x 119.88 um (1.59:1) at 45.5% | `make floorplan-check`, 4521962 | open |
| Pin sides | fetch N, rename S, finish, flush, commit E, ring W | all 1,339 pins on their edges in bit order | `make floorplan-check`, 4521962 | met |
| Removed layers | no shape on M8, M9, V7, V8 | 0 shapes | `make check-layers`, layout of 4521962 | met |
| Scan | 16 chains under 500 flops | 15 x 359 or 360 on `clk`, 1 x 309 on `ring_clk`, all shift | `make check-scan`, layout of 4521962 | met |
| Port skew | 5% of the period or 30 ps | 7.3 ps (SS), 6.2 ps (FF) | `make check-clocks`, layout of 4521962 | met |
| Macro clock lead | 40 to 50 ps | 42.6 to 48.5 ps at FF, 57.5 to 82.1 ps at SS | `make check-clocks`, layout of 4521962 | met at FF only |
| Reset paths | no asynchronous edge into synchronous resets | 8 clear flops, each to one D pin | `make check-reset-paths`, 4521962 | met |
| DRC and LVS | no class beyond a stock block's | pass | third full pass | met |
| Testbench, coverage, mutants | 90% lines and branches; 85% of all and 70% of control mutants | 100% and 100%; 27 of 30 and 17 of 20 | third full pass | met |
| Router rules | no marker | sign-off item cannot run (DRT-0233 on V9); own check 0 markers | `make check-routing`, layout of 4521962 | open (tool) |

Cell count: 28,954 cells after synthesis and about 35,300 placed after routing
with `DECODE_LANES` = 8, the upper end of the accepted 6 to 8 and the value
nearest the planned 50,000 (`runs/cell_count.rst`). Fewer lanes would also cost
throughput on cracked code with taken branches, 4.7% of the operations at 6
lanes and 1.6% at 7 (`make lane-count`, specification section "Cells and decode
lanes"). Every figure that rests on the macros' typical-only views is an
estimate.

## Open items

- The starting utilization is 45.5% against the planned 52%, because the
  logic synthesized to about 29,000 cells against the plan's 47,500, and the
  microcode column fixes the core height at 120 um.
- Sign-off's router rule check stops on the derived technology (DRT-0233 on the
  kit's V9 layer, which keeps no via once M9 is gone), also with signoff 1.6d.
  Our own router rule check (`make check-routing`) stands in.
- The macro clock branch leads by 40 to 50 ps at FF, where hold binds, and by
  more at SS, since every delay of the tree scales alike.
- Hold slack is 5 ps, and global routing leaves 17 single-track overflows at
  macro pin edges that detailed routing clears.
- Six mutants survive, and none changes what the ports show under the
  interface's rules (`runs/mutants.rst`). Three are clock-gate hold terms (one
  of them drawn in both sets) and change only clock activity. One clears GCT
  record bit 212 in the write register between writes, which the memory never
  takes. The crossbar's branch flag is reached only by a class-3 template,
  which the interface forbids. The former's `fits[7]` is candidate 0 in Yosys's
  numbering, and its mutant acts only in cycles without a lane pick. None is
  proved: the equivalence check (`make prove-variants`) compares memory pins
  also while nothing is written, and it gave no answer in time for the former
  and the ring hold.
- The ring crossing's reset rules hold with at least three `clk` edges in each
  `ring_clk` period (the crossing model, `doc/protocol_models.rst`), and
  functional mode has nine. Scan capture, with both clocks at 100 MHz and direct
  resets, is covered only by the testbench.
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
| `make ci` | The test command of every landing (`.ci/run`): the testbench under sign-off, synthesis, placement with its checks, equivalence of the placed netlist, sign-off's early checks, the floorplan and scan check |
| `make` | Every stage from the committed files to the GDS, each redone only when its inputs' content changes |
| `make signoff` | The whole sign-off run on the final layout, then the project's own checks |
| `make handoff` | The hand-off views in `build/handoff` (GDS, abstract, netlists, timing models, SPEF, constraints, timing and IR reports, scan chains), then their own checks; it needs the IR reports of `make signoff` (*Banting-disp integration notes*, Rebuilding the views) |
| `make sim` | The testbench in Verilator and in the simulator |
| `make lane-count` | Operations and groups per 1,000 cycles at 6, 7 and 8 decode lanes, on the workload and on cracked code |
| `make check-reset-paths` | Reset pins reach only the synchronizers' clear pins, on the synthesized netlist (also in CI) |
| `make check-scan check-idle-power check-clocks check-routing check-layers` | The project's own checks of the final layout |
| `make picture` | Redraws `runs/layout.png` from the final layout |
| `make model` | The protocol models (outside CI) |
| `make prove-variants` | Each patched RTL copy in `scripts/variants`, synthesized and checked for equivalence with the design (outside CI) |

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
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `model/` | Murphi models of the ring crossing and the dispatch and flush protocol |
| `doc/` | Specification, interface, floorplan, design review, integration notes |
| `runs/` | The run table, run records and the layout picture |
