Banting-disp tape-out base
==========================

Release 1.3 is the block that the next tape-out of the standard chip takes.
It has the function of release 1.1, with the serialize control built in from
synthesis of the patched RTL as in the compact derivative, and it carries a
fabric of spare cells so that a later functional change can be made in the
metal layers alone. It is laid out from synthesis at release 1.0.1's outline
and is a drop-in for release 1.0.1's abstract. Every limit is the block's.
The flow's settings are in ``flow/spares/config.mk``, and the spares are
placed by ``flow/spares/insert_spares.tcl`` with the sizes in
``flow/spares/settings.tcl``. Floorplan, pin, grid, clock tree and scan
scripts are the release's.

Drop-in
-------

The die, core, rows, macro places and orientations, ports, pin shapes, pin
order and supply pins are those of release 1.0.1, because the same floorplan,
pin and grid scripts run on the same outline and the patch adds no port. Three
checks hold this:

- sign-off's ``frozen`` items keep ports, pins, pin order and outline against
  release 1.0.1's final DEF (``[frozen]`` in
  ``signoff/banting_disp_spares.toml``);
- the floorplan check of the final layout compares every macro's place and
  orientation and every row with the same DEF, because ``[frozen]`` has no kind
  for them (``FLOORPLAN_CHECK_REFERENCE_DEF``), and CI makes the same
  comparison on the global placement against the release's;
- the hand-off compares the base's LEF abstract with release 1.0.1's
  (``make check-abstract-same``), allowing only the obstructions to shrink.

Cell placement is not held. Every cell comes new from synthesis.

The spare fabric
----------------

A cluster is a group of tied-off gates and scan flops with one tie cell. The
gates are the kinds that a small change needs most and from which the
netlist's AND-OR forms can be built (inverter, buffer, NAND2, NOR2, AOI21,
OAI21, XOR2). Their inputs are tied low through the cluster's own TIELO cell,
their outputs are left open, and they are ``dont_touch`` so that repair
leaves them alone. The flops are the netlist's scan flop (SDFHx1) with D, SI
and SE on the tie net and QN open, so that a used spare can be stitched into
the nearest chain of its clock in metal. Flops are not ``dont_touch``, since
the clock tree builder stops on a ``dont_touch`` sink, and their clock pins are
connected before the tree is built.

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 10 10 46

   * - Region
     - Clusters
     - Gates each
     - Flops each
     - Vt
     - Place and clock branch
   * - grid
     - 78
     - 10
     - 1
     - LVT
     - 13 um grid over the rows, flop on the branch of the nearest register
   * - fill
     - 40
     - 10
     - 1
     - LVT
     - where a register is still short of the class, flop as for the grid
   * - channel
     - 8
     - 20
     - 2
     - LVT
     - far end of each macro pin channel, flops as for the grid
   * - former
     - 4
     - 12
     - 1
     - SLVT
     - at the group-rule loop, ``u_cg_pipe``
   * - flush
     - 1
     - 12
     - 1
     - SLVT
     - at the flush compare, ``u_cg_gct``
   * - ring
     - 1
     - 10
     - 2
     - LVT
     - at the ring station's registers, ``u_cg_ringcore``
   * - commit
     - 1
     - 10
     - 2
     - LVT
     - at the completion table's registers, ``u_cg_gct``
   * - trunk
     - 1
     - 10
     - 2
     - LVT
     - at the ungated registers (credit counter, activity flags, reset
       synchronizers), ``clk``
   * - ring_clk
     - 1
     - 10
     - 2
     - LVT
     - at the ungated ring registers, ``ring_clk``

In all 135 clusters hold 1,440 gates, 147 flops and 135 tie cells, 1,722
cells, which is 4.5% of the 37,864 placed cells (taps and fill not counted)
and 192 um2 of cell area. The spare map in the hand-off folder
(``spare_map.tsv``, written by ``make spare-map``) lists every spare with its
cluster, region, master, Vt, place and the branch of each flop.

Reach
~~~~~

A change must find its gates and flops close to the register that it alters,
because a long wire to a distant spare costs more than the gate. We take a
reach of 15 um of routing distance (Manhattan distance between cell centres)
and a class of 20 gates and 2 flops, which is what a small fix to one
register's next-state logic needs. The class has to hold at every register,
channel registers included, not on average.

The rows of the release's floorplan hold 11,896 um2, of which 1,517 um2 lie in
the eight macro pin channels and 10,378 um2 elsewhere. One cluster of 10
gates reaches a diamond of 2 x 15\ :sup:`2` = 450 um2, so on average a grid at
a 13 um pitch would give each point 450 / 169 = 2.7 clusters. The minimum is
what counts: a point in the middle of a grid edge is 6.5 um from two clusters
and 19.5 um from the next two, so a square grid gives two clusters (20 gates)
everywhere only if its pitch is at most the reach. Registers and spares both
move when they are legalized and when the clock tree and repair add cells, by
up to 2 um between global placement and the final layout, so the grid is laid
at 13 um and the fill works to 13 um. On the 10,378 um2 this alone is 61
clusters. The grid is laid over the whole core and takes every grid point that
has room within 4.3 um, which gives 78, and 40 fill clusters serve the
registers that the grid leaves short, at macro edges, halos, channel mouths
and where the grid keeps clear of release 1.0.1's overflow. Taking out again
every grid or fill cluster that no register needs (trial s6 of the run record
*Tape-out base*) removed only 3, so the fabric is close to the least that the
class allows at this reach.

The fabric is therefore about twice the 2% that the plan estimated from the
average coverage. A smaller fabric would need a shorter class or a longer
reach, and either would leave some registers without a usable spare.

The pin channels are 6 um of rows between the halos of two facing macros,
closed at one end by the die edge (buffer channels), by the strip under the
completion table (table channels) or by 42 um of length (microcode channels).
A register at the far end sees no other cluster within reach, so each channel
has one cluster at its far end that holds the whole class by itself (20 gates,
2 flops).

Group-rule loop and flush compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop and the flush compare keep the least setup slack of the design, and
a spare there must be SLVT, because one LVT stage with 10 um of wire costs
about as much as these paths keep. A threshold cannot be changed in metal, so
it has to be right in the base. The insertion finds the loop as the fan-in
cone of the head, row pointer and row valid registers of the group former
(1,294 cells) and places four SLVT clusters of 12 gates and 1 flop at the
medians of four groups of that cone, 48 gates and 4 flops in all, which is
the size of the serialize patch's loop logic. The flush compare is the cone
from ``flush_tag`` into the completion table (1,011 cells), with one SLVT
cluster at its median.

``make spare-stage`` measures the cost of one spare stage on the final layout
at SS. It inserts the nearest spare NAND2, wired as an inverter, after a cell of
each of the five worst paths into the loop registers and into the completion
table from ``flush_tag``, in a session that writes nothing back, and reports
the slack with the stage against the routed slack. The two new nets are
estimated from the placement (they are not routed), so these figures are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Paths
     - Worst slack (routed)
     - Spare and distance
     - Cost of the stage
     - Least slack after
   * - Loop
     - 74.1 ps
     - SLVT, 0.6 to 0.7 um
     - 20.1 to 21.6 ps
     - 52.5 ps
   * - Loop
     - 74.1 ps
     - LVT grid, 10.4 to 10.9 um
     - 37.2 to 41.5 ps
     - 32.6 ps
   * - Flush compare
     - 37.9 ps
     - SLVT, 2.5 to 3.6 um
     - 35.0 to 37.3 ps
     - 3.0 ps
   * - Flush compare
     - 37.9 ps
     - LVT grid, 4.4 um
     - 38.0 ps
     - -0.1 ps

On the loop one SLVT stage costs about 21 ps and leaves more than 50 ps. On
the flush compare it costs 35 to 37 ps, because the stage takes over the loads
of a strongly driven net (five pins on ``entry_free``'s path), and only 3 ps
is left. A change there can afford one SLVT stage only on a net with one or
two loads, or a stage that replaces a gate rather than adding one.

Other branches
~~~~~~~~~~~~~~

Each flop hangs on the clock branch of the logic around it, so that a used
flop runs when its neighbours do. The grid, fill and channel flops take the
branch of the nearest register at global placement. The ring, commit, trunk
and ring clock clusters are placed at the median of their registers and put
both flops on that branch. The ungated ``clk`` flops serve logic that runs
while the block is idle (credit counter, activity flags, reset
synchronizers), since a flop on a gated branch sees no edge there.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Branch
     - Spare flops
   * - ``u_cg_pipe`` (lanes, former, crossbar)
     - 67
   * - ``u_cg_gct`` (completion table)
     - 33
   * - ``u_cg_fetch`` (fetch and buffer)
     - 24
   * - ``u_cg_ring`` (ring side, gated)
     - 9
   * - ``u_cg_ringcore`` (ring registers on the core side)
     - 5
   * - ``u_cg_seq`` (sequencer)
     - 3
   * - ``clk``, ungated
     - 4
   * - ``ring_clk``, ungated
     - 2

``make check-spares`` traces every spare flop's clock through the final tree
to its gate or port and compares it with the map.

Overflow
~~~~~~~~

Grid clusters keep 3 um clear of the gcells where release 1.0.1's global
route overflowed and of the mouth of the second buffer pair's channel, and
fill clusters choose such a point before any other. No overflowing gcell of the
final layout lies within 1 um of a spare (``scripts/overflow_sites.py``).

What the fabric allows
----------------------

A metal-only change on this base can use, next to any register:

- up to 20 gates and 2 flops within 15 um, in the pin channels too;
- at the group former, up to 48 SLVT gates and 4 flops, with at most one
  spare stage on any loop path;
- at the flush compare, 12 SLVT gates and 1 flop, with one spare stage only
  on a net of one or two loads;
- on each clock branch, the flops in the table above.

A change beyond that, a change that needs another cell kind or Vt, or one
that adds a port, is a base-layer change. The integration notes describe how
such a change is made and what it leaves as it is.

The first such change, release 1.3.1 (*Banting-disp specification*,
Single-store control), showed what these counts leave out. A cut keeps its
net's polarity while nearly every spare inverts, so a cut replaces the net's
driver rather than adding a stage. The former holds only 4 AOI21 and 8 NOR2,
which the change needed most, and two of its four SLVT clusters stand 6 to 26
um from the store flags. The change took 18 of the former's SLVT cells and 11
LVT gates from clusters up to 15 um away. Its run record *Single-store ECO*
lists the fabric left.

Timing, power and routing
-------------------------

Spares add no timing path: their inputs are constants and their outputs drive
nothing. Their flops add clock load, which the tree balances with the
rest. They draw 151 uW at full load and 7 uW idle, and the idle power check
counts them in (5.5% against 15%). The loop is built with the serialize term
from synthesis. Repair after the clock tree works to a 20 ps setup margin,
because the clusters beside the loop and the flush compare take rows that
those paths' cells would use. The figures of record are in the run record
*Tape-out base*.
