# After global placement: scan chains by location, then the spares, which
# stay out of every chain until a change uses them

source flow/scripts/scan_stitch.tcl

# The flow sources this hook inside a procedure, and the spare script's
# procedures share its settings, so it runs at global scope.
uplevel #0 [list source flow/spares/insert_spares.tcl]
