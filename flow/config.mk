# OpenROAD-flow-scripts settings for banting_disp
# Read from the project's root, with WORK_HOME = build/pnr (see the Makefile).

export DESIGN_NAME = banting_disp
export DESIGN_NICKNAME = banting_disp
export PLATFORM = asap7

# Platform copy with the M1 to M7 stack, made by scripts/derive_tech.tcl
export PLATFORM_DIR = build/tech/platform
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Synthesis runs before the flow, which takes its netlist
export SYNTH_NETLIST_FILES = build/synth/banting_disp.v
export SDC_FILE = constraints/layout.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners, setup at SS and hold at FF. The macros have one typical view, which
# stands in both lists.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan with a core of 178.20 x 111.78 um (3,300 sites by 414 rows), 2.16 um
# inside the die on every side
export DIE_AREA = 0 0 182.52 116.10
export CORE_AREA = 2.16 2.16 180.36 113.94
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/floorplan.tcl
export PDN_TCL = flow/scripts/pdn.tcl
export POST_PDN_TCL = flow/scripts/pins.tcl

# Placement
# The cells take a third of the rows outside the macros and their halos. At
# the platform's target density of 0.6 the placer packed them into hot spots
# at the mouths of the pin channels, where global routing overflowed, so we
# spread them further.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl

# Clock tree. flow/scripts/cts.tcl prepares the register tree and takes the
# macros off it, and the hook after the tree hangs them on a branch of their
# own. Timing repair moves to that hook, after the constraints are read again
# against the built tree.
export PRE_CTS_TCL = flow/scripts/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
# Hold is repaired 5 ps past zero (ps), because the first routed layout kept
# only 2.3 ps at FF in sign-off and the routed wires can still move it.
export HOLD_SLACK_MARGIN = 5
export LAYOUT_SDC = $(SDC_FILE)

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports
export SKIP_REPORT_METRICS = 1
