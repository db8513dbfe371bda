# OpenROAD-flow-scripts settings of release 1.3, the tape-out base: the
# release's settings, outline, floorplan, pin and grid scripts (flow/config.mk)
# with release 1.1's netlist from synthesis and the spare fabric. Read from
# the project's root with FLOW_VARIANT = spares (see flow/spares/spares.mk).

include flow/config.mk

# Release 1.1's function: the synthesis of the RTL with the serialize patch
export SYNTH_NETLIST_FILES = build/serialize/synth/banting_disp.v

# After global placement: scan chains by location, then the spare clusters
export POST_GLOBAL_PLACE_TCL = flow/spares/gplace.tcl
export SPARES_SETTINGS = flow/spares/settings.tcl


# Clock tree repair
# The spare clusters beside the loop and the flush compare take rows that
# their cells would use, and these paths kept only 4 ps in the placement
# estimate after the tree, so repair works to a setup margin here.
export SETUP_SLACK_MARGIN = 20
