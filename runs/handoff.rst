Hand-off views
==============

We built the hand-off views of the present layout with ``make handoff`` (run
handoff). The layout is the one that ``make`` builds from commit 50e0ff1, whose
final DEF has sha256 ``3e5380333910``. The views were written at commit 1d91c71,
which changes no input of the layout. Sign-off's power, IR, parasitics and slack
items were run on the same layout with ``signoff run signoff/banting_disp.toml
--only power,ir,parasitics,slack --out build/ci/signoff_handoff``, and the
hand-off took its IR reports from that folder (``HANDOFF_SIGNOFF``).

Views
-----

=================================  ==========  ================================
File                               Size        Contents
=================================  ==========  ================================
``banting_disp.gds``               59.1 MB     merged layout
``banting_disp.lef``               211 kB      abstract, 1,339 pins
``banting_disp.v``                 4.4 MB      netlist with scan
``banting_disp_sim.f``             546 B       file list, with ``cells/`` (10
                                               files, 1.1 MB) and ``models/``
``banting_disp_func_slow.lib``     3.66 MB     timing model, func at SS
``banting_disp_func_fast.lib``     3.61 MB     timing model, func at FF
``banting_disp_shift_slow.lib``    3.67 MB     timing model, shift at SS
``banting_disp_shift_fast.lib``    3.61 MB     timing model, shift at FF
``banting_disp_slow.spef``         51.6 MB     parasitics
``banting_disp_fast.spef``         51.6 MB     the same file
``banting_disp_MODE_CORNER.sdc``   388 kB      constraints, four files
``scan_chains.tsv``                255 kB      5,701 scan flops
``reports/timing_*.rpt``           25 kB       four files
``reports/ir_VDD.rpt``, ``_VSS``   1 kB        one for each rail
``derive_tech.tcl``                4.6 kB      technology derivation
=================================  ==========  ================================

The folder holds 177 MB. ``make handoff`` took 2 min 5 s of wall time (6 min
of CPU, since the four OpenSTA reads run side by side), after 3 min 18 s for
``make`` from an empty build folder. In a fresh clone of 1d91c71, ``make
handoff`` alone built the layout and the views in 5 min 50 s and passed every
check. Its final DEF had the same sha256, so it took the same sign-off folder,
and its abstract, netlist, timing models, constraints, SPEF and timing reports
were byte for byte ours. Its GDS differed only in the time stamps (KLayout's
layout comparison found no difference). Sign-off's four items took 25 min 19 s on
a machine shared with other runs, most of it in the workload's gate-level
build and run for power.

Timing
------

The reports come from the project's constraints in the layout tool, one
session for each mode and corner, on the flow's SPEF. The last column reads
the hand-off constraints in plain OpenSTA on the hand-off netlist and SPEF.
Slacks are in ps. Sign-off's figure is its setup or hold item, while the
reports' worst slack covers every path group.

=============  ======  ========  =======  ===========
Mode, corner   Side    Sign-off  Report   Plain SDC
=============  ======  ========  =======  ===========
func, slow     setup   25.4      24.8     22.8
func, slow     hold    19.3      18.8     20.2
func, fast     setup   234.7     235.8    232.9
func, fast     hold    5.0       4.2      5.4
shift, slow    setup   5388.4    5375.4   5401.2
shift, slow    hold    19.3      18.8     28.5
shift, fast    setup   5641.5    5640.8   5639.3
shift, fast    hold    5.0       4.2      13.6
=============  ======  ========  =======  ===========

The worst paths are the same as sign-off's: ``flush_tag[1]`` to
``u_gct.entry_free`` for setup at SS and ``ring_in_data[7]`` to
``u_ring.port_data[7]`` for hold at FF. The reports stay within 1 ps of
sign-off's binding figures.

The plain constraints take the registers' mean early and late arrival in
place of the helper's reference register (at SS ``clk`` 240.4 and 283.9 ps,
against 238.0 and 281.9 ps at the reference register
``gen_lane[1].u_lane.first_q[2]``), so their func slacks move by up to 2 ps.
In shift mode plain OpenSTA finds no path to the data pins of scan flops,
since ``scan_en`` holds their ``SE`` at 1 and their Liberty checks on ``D``
apply only with ``SE`` at 0. The layout tool and sign-off keep those checks,
which is why their shift hold equals func hold. Plain OpenSTA's worst shift
hold is therefore a synchronizer path (13.6 ps at FF)::

    report_checks -path_delay min -to {u_ring.port_data[7]$_DFFE_PP_/D}
    No paths found.

Parasitics
----------

The flow writes one SPEF, extracted by the layout tool with the kit's rules,
which hold a single model, so the hand-off gives it for both corners.
Sign-off's parasitics item extracts again in OpenROAD with the same rules and
the kit's via resistances, and its SS, TT and FF files are byte for byte the
same. Over all 36,771 nets, sign-off's extraction carried a median 0.84 of
the hand-off SPEF's capacitance (0.66 to 0.93 from the 5th to the 95th
percentile, 52.6 against 61.5 pF in all) and 1.02 of its resistance. Its slacks
still came within 1 ps of the hand-off reports.

IR drop
-------

Sign-off's IR item passed on both rails, at 50.35 mW on the workload, of which
the macros drew 36.23 mW::

    pass drop/VDD: 2.3263 % (at most 3), 16.3 mV at macroclk_gen_ibuf_ram4 (149.634, 119.07)
    pass drop/VSS: 2.2856 % (at most 3), 16 mV at input1299 (149.553, 118.8)

Both places lie at the top of the pin channel between ``gen_ibuf_ram[4]`` and
``[5]``, as in run ir_drop (run record *Static IR drop*).

Own checks
----------

``make handoff`` ran its five checks on the views, and all passed. Each was also
run once on a damaged copy, by giving ``HANDOFF_DIR`` a folder with the copy,
and failed as it should. The damaged copies were made from views of the same
layout.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Damage
     - What it reported
   * - ``check-abstract-pins``
     - ``fetch_valid`` moved 48 nm east in the abstract
     - ``FAIL: fetch_valid: abstract shapes [('M7', (57840, 124000, 57872,
       124200))], layout shapes [('M7', (57792, 124000, 57824, 124200))]``
   * - ``check-abstract-layers``
     - An M8 rectangle added to the obstructions
     - ``FAIL: M8 is above M7: ['obstruction']``
   * - ``check-model-pins``
     - ``rename_credit`` made an output in the func slow model
     - ``FAIL: ... rename_credit is an input of the netlist and an output of the
       model``
   * - ``check-handoff-sdc``
     - The func slow file with the helper sourced ahead of it, and the shift
       fast file with a load on a port that does not exist
     - ``FAIL: ... source /opt/signoff/sdc.tcl`` (and the helper call, and an
       error on reading it), and ``FAIL: ... Warning 366: ... port
       'fetch_ready_q' not found``. The two good files passed
   * - ``check-handoff-layers``
     - One 2 x 1 um box on M8 (80/0) in the top cell of the GDS
     - ``FAIL: 1 shapes on M8 (80/0)``
   * - IR reports
     - No sign-off folder, and then the DEF of routing in place of the final one
     - ``FAIL: /nonexistent/report.json is missing`` and ``FAIL: sign-off in
       build/ci/signoff_handoff measured another layout``

We also shifted every chain of the hand-off netlist with its chain list
(``make check-scan FINAL_NETLIST=build/handoff/banting_disp.v
SCAN_CHAINS=build/handoff/scan_chains.tsv``): all 16 chains passed.

Not run
-------

- The whole sign-off run. Only its power, IR, parasitics and slack items ran on
  this layout, and the block stays not signed off.
- DRC and LVS of the hand-off GDS, which is a copy of the flow's merged GDS.
- A chip-level use of the views: no top reads the abstract or the timing
  models yet, so they are not compared with flat timing at a top.
- A simulation from ``banting_disp_sim.f`` itself. The chain check above ran
  the same netlist with the same cell and macro models from the project's own
  file list.
- ``make check-clocks``, ``check-routing`` and the other own checks of the
  layout, which did not change.
