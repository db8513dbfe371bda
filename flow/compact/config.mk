# OpenROAD-flow-scripts settings of the compact derivative (release 1.2): the
# block's settings (flow/config.mk) with release 1.1's netlist, the smaller
# outline and the derivative's floorplan, pin and grid scripts. Read from the
# project's root with FLOW_VARIANT = compact (see flow/compact/compact.mk).

include flow/config.mk

# Release 1.1's function: the synthesis of the RTL with the serialize patch
export SYNTH_NETLIST_FILES = build/serialize/synth/banting_disp.v

# A core of 159.516 x 99.90 um (2,954 sites by 370 rows), 2.16 um inside the
# die on every side: a die of 163.836 x 104.22 um
export DIE_AREA = 0 0 163.836 104.22
export CORE_AREA = 2.16 2.16 161.676 102.06

export COMPACT_SETTINGS = flow/compact/settings.tcl
export MACRO_PLACEMENT_TCL = flow/compact/floorplan.tcl
export PDN_TCL = flow/compact/pdn.tcl
export POST_PDN_TCL = flow/compact/pins.tcl

# Placement
# The rows outside the macros, halos and strips are about 60% full, so the
# density is set just over what they need and spreading is not a lever.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/compact/gplace.tcl
