# Latest arrival and setup slack of every cell output of the group former and
# the ring station's core side, at one corner, for the choice of cut nets
#
# Environment: ODB_FILE, SPEF_FILE, SDC_FILE, PLATFORM_DIR, LIBS, OUT

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# Every cell output but the spares
set file [open $::env(OUT) w]
puts $file "net\tarrival_ps\tslack_ps"
set count 0
foreach inst [get_cells *] {
  if {[string match spare_* [get_full_name $inst]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [catch {get_property $pin arrival_max} arrival]
        || [catch {get_property $pin slack_max} slack] || $arrival eq "" || $slack eq ""
        || abs($slack) > 1e6} {
      continue
    }
    puts $file "[get_full_name $net]\t[format %.1f $arrival]\t[format %.1f $slack]"
    incr count
  }
}
close $file
puts "timing: $count cell outputs written to $::env(OUT)"
