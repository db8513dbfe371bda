# Setup and hold at one corner after the single-store edits, with the changed
# nets estimated from the placement and every other net from the SPEF. The
# layout is not written.
#
# Environment: ODB_FILE, SPEF_FILE, SDC_FILE, EDITS, CHANGED_NETS, PLATFORM_DIR,
# LIBS, CORNER, OUT_DIR

proc fail {message} {
  puts "FAIL: single-store estimate: $message"
  exit 1
}

foreach name {ODB_FILE SPEF_FILE SDC_FILE EDITS CHANGED_NETS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}]) cannot be read"
  }
}
set corner $::env(CORNER)
file mkdir $::env(OUT_DIR)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

proc worst {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

proc data_pins {pattern} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D" && [regexp $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set loop_ends [data_pins {^u_former\.(head_q|oldest_q|row_valid_q)}]
set flush_ends [data_pins {^u_gct\.}]
set flush_ports [get_ports flush_tag*]
if {[llength $loop_ends] == 0 || [llength $flush_ends] == 0} {
  fail "no loop or completion table registers found"
}

proc summary {when} {
  set line "$when $::corner:"
  append line " setup [worst -path_delay max]"
  append line ", loop [worst -path_delay max -to $::loop_ends]"
  append line ", flush compare [worst -path_delay max -from $::flush_ports -to $::flush_ends]"
  append line ", hold [worst -path_delay min]"
  puts $line
}

summary before

# The edits, and the changed nets from the placement
source $::env(EDITS)
source $::env(PLATFORM_DIR)/setRC.tcl
set file [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $file]] "\n"]
close $file
set estimated 0
foreach name $changed {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    fail "changed net $name is not in the edited design"
  }
  est::estimate_parasitic_net $net
  incr estimated
}
puts "estimate: $estimated changed nets from the placement"

summary after

# Paths through the new gates, worst first
set report [open $::env(OUT_DIR)/paths_$corner.txt w]
foreach name $eco_gates {
  set pin [get_pins -quiet $name/Y]
  if {$pin eq ""} {
    set pin [get_pins $name/QN]
  }
  set ends [find_timing_paths -path_delay max -through $pin -group_path_count 1]
  set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
  set hold [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  puts $report "$name\t$slack\t$hold"
  puts "through $name: setup $slack, hold $hold"
}
close $report
report_checks -path_delay max -to $loop_ends -fields {cap slew fanout} -digits 1 > $::env(OUT_DIR)/loop_$corner.txt
report_checks -path_delay max -through [get_pins [lindex $eco_gates end]/QN] -fields {cap slew fanout} -digits 1 \
  > $::env(OUT_DIR)/control_$corner.txt
report_checks -path_delay max -fields {cap slew fanout} -digits 1 > $::env(OUT_DIR)/worst_$corner.txt
