Single-store ECO
================

Release 1.3.1 adds the ``single_store`` control (ring register 1, bit 1) on
release 1.3's routed layout with spare cells alone (*Banting-disp
specification*, Single-store control). The patch is found and checked by
``eco/single_store/patch.py``, the dry run's timing is estimated by
``eco/single_store/estimate.tcl``, and ``make single-store`` edits release
1.3's final database, routes only the changed nets and runs the flow's last
stages. Every figure below is at SS unless it says otherwise.

The dry run
-----------

The dry run (``make single-store-dry-run``) changes no layout. It simulates
release 1.3's routed netlist with 4,096 random cases per seed, finds the eight
store flags and, for each candidate from 1 to 7, the nets that take the cut,
builds the patch from the spare map by kind and place, and checks the patched
netlist against the synthesis of the changed RTL on six seeds (every
register's next state and every output but the scan outputs agree). The
timing estimate applies the edits in a session on release 1.3's final
database, estimates the changed nets from the placement and takes every other
net from the SPEF.

The cuts chosen, each in place of the cut net's driver:

.. list-table::
   :header-rows: 1
   :widths: 8 16 28 16 32

   * - Cand.
     - Cut net
     - Driver and form
     - Required at SS
     - Other nets that take the cut
   * - 1
     - ``_08331_``
     - INVx1, low: AOI21
     - 740.7 ps
     - none
   * - 2
     - ``_08335_``
     - INVx1, low: AOI21
     - 798.0 ps
     - none
   * - 3
     - ``_08450_``
     - INVx1, high: NAND2
     - 888.0 ps
     - ``_08457_`` (INVx3, low), left out for its M7 wires
   * - 4
     - ``_08537_``
     - INVx1, low: AOI21
     - 955.6 ps
     - ``_08571_``, ``_08455_``
   * - 5
     - ``_08679_``
     - NAND2x1, low: AOI21
     - 969.9 ps
     - ``net3166`` (INVx3, 883.7 ps), ``_08522_``
   * - 6
     - ``_08752_``
     - INVx2, low: AOI21
     - 925.3 ps
     - none
   * - 7
     - ``_08873_``
     - INVx1, low: AOI21
     - 1,011.2 ps
     - none

No stage is added on any path of the loop: each cut is one gate in the place
of one gate. The terms start from the store flags, which arrive between 599
and 741 ps.

Gates used by kind and region, against what the region holds (45 spares):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Region
     - AOI21
     - NAND2
     - NOR2
     - INV
     - BUF, flop
   * - former (SLVT)
     - 3 of 4
     - 5 of 12
     - 5 of 8
     - 5 of 12
     - 0, 0
   * - grid, fill, channel
     - 6 of 134
     - 2 of 268
     - 4 of 268
     - 5 of 268
     - 2, 1
   * - trunk (``clk``)
     - 1 of 1
     - 0 of 2
     - 2 of 2
     - 0 of 2
     - 0, 0
   * - ring
     - 0 of 1
     - 2 of 2
     - 1 of 2
     - 1 of 2
     - 0, 0

The dry run went through these versions of the patch before the layout was
scripted. Each line is the estimate after the edits (release 1.3 reads
+37.9 ps overall, bound by the flush compare, and +74.1 ps on the former's
registers in the same estimate):

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Patch
     - Setup
     - Former
     - Cause of the miss
   * - NOR2 cuts, terms from the synthesized count of two stores
     - not read
     - -67.5 ps
     - the count comes from a serial adder chain, 150 ps late
   * - terms from the store flags, NOR2 cuts with NOR2 and NAND2 terms
     - -59.1 ps
     - -37.3 ps
     - long wires to LVT spares, a store flag at 176 ps slew
   * - AOI21 cuts that take the store flag, H(c) per candidate
     - -25.6 ps
     - -8.8 ps
     - an inverter with three far loads
   * - a NAND2 cut for candidate 5, later required time
     - -9.4 ps
     - +12.3 ps
     - a gate pulled west by the control's wire
   * - trunk cluster allowed, former SLVT within 6 um only
     - +0.2 ps
     - +21.9 ps
     -
   * - the static control no longer pulls gates towards the ring
     - +12.4 ps
     - +34.2 ps
     -
   * - nets with M7 or V6 wires left out (after layout trial 1)
     - +37.9 ps
     - +61.3 ps
     -

The last version's worst path through a new gate reads +46.2 ps, and hold at
FF stays at release 1.3's figure in the same estimate. These are estimates
with placement-based wires on the changed nets. The decision, taken on the
dry run's first passing check by kind and count: the fabric holds the change,
so it is made in the metal layers alone. The layout stage was scripted while
the later versions above were tried, and this record was written after it.

Layout trials
-------------

``make single-store`` takes about two minutes: the edits (2 s), the routing
of the changed nets with every other net held as special wiring (9 s, 0
violations after four router passes), the splice, and the flow's last stages.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - Result
     - Cause and fix
   * - 1
     - Equivalence passed, but ``frozen`` failed on M7 and V6: a VIA67 was
       gone from ``_08457_`` (cut 3) and from ``net4777`` (the scan enable at
       the stitched flop).
     - Both nets had wires on M7, and the changed nets are routed on M2 to M6.
       The patch now leaves out every cut and scan neighbour whose nets have
       M7 or V6 wires, and fails if a changed net has them: cut 3 moved to
       ``_08450_`` and the flop now goes ahead of
       ``u_ring.core_resp_data[45]``.
   * - 2
     - ``frozen`` 8 of 8, 0 cells added, removed, resized or moved, 85 nets
       routed again, equivalence, DRC and LVS passed, router rules stopped on
       the tool's DRT-0233 as for every build.
     - This layout is the release.

Before and after
----------------

Release 1.3 against release 1.3.1 at the same commit of the sign-off tool,
from ``signoff run --only slack`` on each final layout (release 1.3's rerun at
c30e1af, release 1.3.1's at df08ed5, the same layout as the release) and the
own checks on each:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - Setup at SS, worst (flush compare, ``flush_tag`` into ``u_gct.entry_free``)
     - +42.2 ps
     - +41.3 ps
   * - Setup at SS, loop (``u_former.oldest_q`` into ``u_ibuf_ctrl.rows_used_q``)
     - +69.8 ps
     - +62.2 ps
   * - Hold at FF, SS
     - +7.3, +15.5 ps
     - +7.3, +15.5 ps
   * - Port skew at SS, FF
     - 8.0, 11.1 ps
     - 7.9, 11.1 ps
   * - Macro clock lead at FF
     - 42.8 to 49.1 ps
     - 42.8 to 49.1 ps
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets routed again
     -
     - 85 of 37,881
   * - Masks made again
     -
     - M1 to M6, V1 to V5
   * - Idle power, SLVT share
     - 5.5%, 8.6%
     - 5.5%, 8.6%
   * - Spares left
     - 1,722
     - 1,677 (41 registers below the reach class)

Changed masks (``make single-store-masks``, the final GDS against release
1.3's, every cell and placement the same):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Layer
     - Shapes gone
     - Shapes added
     - Changed
   * - M1 (V1 landing pads)
     - 166
     - 204
     - yes
   * - V1, V2, V3, V4, V5
     - 166, 227, 46, 5, 0
     - 204, 403, 194, 55, 6
     - yes
   * - M2, M3, M4, M5, M6
     - 725, 470, 82, 8, 0
     - 1,037, 974, 389, 98, 9
     - yes
   * - M7, V6, and every layer below M1
     -
     -
     - no

.. image:: single_store_nets.png
   :width: 100%

The changed nets (red) run from the ring station's cluster on the west side
along the band under the microcode row to the former in the middle of the
die; the used spares are blue.

The recorded run
----------------

A clean clone at 3af8311 ran ``make signoff SIGNOFF_FLAGS=--record``. It
built all five layouts from the committed files and gave the final DEF
digests 209ca675d5a9 (1.0.1), 8f1861e0d201 (1.1), f091bec91613 (1.2) and
69de3552508b (1.3), those of their own records, and 9056469d1b58 for release
1.3.1. It then signed off the builds two at a time. Make's order put release
1.0.1 and the compact derivative first, then the tape-out base and this
build, then the serialize ECO.

``banting_disp_single_store`` gave SIGNOFF OPEN: 28 checks pass, and the one
open item is the router rule ``tool:`` row (DRT-0233), as for every build.
From its report:

.. code-block:: text

   PASS  frozen       8 of 8 items passed (ports, pins, pin_order, outline,
                      base_layers, clock_tree, layer/M7, layer/V6: 0 changes)
   PASS  goals        cells_added 0, cells_removed 0, cells_resized 0,
                      cells_moved 0 (at most 0), nets_rerouted 85 (at most 85)
   PASS  equiv        6 of 6 items passed
   PASS  slack        setup +41.3 ps at SS, hold +7.3 ps at FF, +15.5 ps at SS
   PASS  ir           VDD 2.79 %, VSS 2.69 % (estimate, typical-only macro views)
   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 100 %, branches 100 %
   PASS  mutants      27 of 30 caught, control 17 of 20
   PASS  gatesim      every run on both netlists from four starts
   PASS  drc, lvs
   OPEN  routing      rules: DRT-0233 (tool)

Its own checks all passed (12 in 208 s): the fabric left, floorplan against
release 1.0.1 (macros and rows the same), reset paths, layers, router rules (0
markers), clocks (port skew 7.9 ps at SS and 11.1 ps at FF, macro lead 42.8
to 49.1 ps at FF), the shift through all 16 chains with the stitched flop,
idle power 5.5%, SLVT 8.6%, gate enables, the four-state run with its reads
of register 1, and the changed masks. The other four builds gave SIGNOFF
OPEN with the same router rule row alone and passed all their own checks, as
in their own records. The command exited 0 after 170 minutes. The five parts
of ``make handoff`` then ran in the same clone, each as soon as its build's
sign-off had ended, and every abstract comparison and view check passed;
release 1.3.1's abstract matches release 1.0.1's with 0 allowed differences.

The fabric left
---------------

``make single-store-fabric`` measures the spares left: 1,677 of 1,722. In
the former's SLVT clusters 1 AOI21, 7 NAND2, 3 NOR2, 7 INV, 4 BUF, 4 OAI21, 4
XOR2 and all 4 flops are left. With the used spares taken out, 41 of 5,722
registers fall below the reach class of 20 gates and 2 flops within 15 um,
the fewest at 15 gates (``u_rows.addr_q[0][29]``). They lie where spares were
taken, between the ring station and the former (26 of the crossbar, 7 of the
buffer rows, 3 each of the ring station and the sequencer, 1 each of the
completion table and the rename port). The spare map of the hand-off leaves the used spares
out and names them in its comment lines.

A next base would need, at the former, more AOI21 and NOR2 than the 4 and 8
it has (this change took 3 and 5 of them, and 11 more loop gates from LVT
clusters up to 15 um away), and its SLVT clusters nearer the store flags,
which sit 6 to 26 um south of two of the four.
