# Hand-off views of the routed block: the abstract, or the timing model of one
# corner. Each corner runs in a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output delays.
#
# Environment: ODB_FILE, OUT (the view to write), VIEW (abstract or timing),
# and for a timing model SPEF_FILE, SDC_FILE, LIBS and CORNER

set view $::env(VIEW)

if {$view eq "abstract"} {
    read_db $::env(ODB_FILE)
    write_abstract_lef -bloat_occupied_layers $::env(OUT)
    puts "abstract written to $::env(OUT)"
    exit 0
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name banting_disp_$::env(CORNER) $::env(OUT)
puts "timing model of corner $::env(CORNER) written to $::env(OUT)"
