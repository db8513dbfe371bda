# Cost of one spare NAND2 stage on the group-rule loop and the flush compare, slow corner
#
# Environment: ODB_FILE, SPEF_FILE, SDC_FILE, SPARE_MAP, OUT_DIR, PATHS,
# PLATFORM_DIR and LIBS (the slow corner's Liberty)

source [file join [file dirname [info script]] spare_map.tcl]

proc fail {message} {
  puts "FAIL: spare stage: $message"
  exit 1
}

foreach name {ODB_FILE SPEF_FILE SDC_FILE SPARE_MAP} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}]) cannot be read"
  }
}
set path_count $::env(PATHS)
if {![string is integer -strict $path_count] || $path_count < 1} {
  fail "PATHS must be a positive count, not '$path_count'"
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Spare NAND2 pools
if {[catch {read_spare_map $::env(SPARE_MAP)} spares]} {
  fail $spares
}
set pool(SLVT) {}
set pool(LVT) {}
set former 0
set flush 0
dict for {name entry} $spares {
  lassign $entry master kind region vt
  if {$kind ne "nand2"} {
    continue
  }
  if {$vt eq "SLVT" && $region in {former flush}} {
    lappend pool(SLVT) $name
    incr $region
  } elseif {$vt eq "LVT" && $region eq "grid"} {
    lappend pool(LVT) $name
  }
}
if {$former == 0} {
  fail "$::env(SPARE_MAP) lists no SLVT NAND2 of a former cluster"
}
if {$flush == 0} {
  fail "$::env(SPARE_MAP) lists no SLVT NAND2 of the flush cluster"
}
if {[llength $pool(LVT)] == 0} {
  fail "$::env(SPARE_MAP) lists no LVT NAND2 of a grid cluster"
}

# Design at the slow corner with the routed parasitics
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Spares that the layout holds free: the map's master, and no net on Y
foreach vt {SLVT LVT} {
  set free {}
  foreach name $pool($vt) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "the spare map lists $name, which the layout lacks"
    }
    if {[[$inst getMaster] getName] ne [lindex [dict get $spares $name] 0]} {
      fail "$name is [[$inst getMaster] getName] in the layout, [lindex [dict get $spares $name] 0] in the map"
    }
    if {[[$inst findITerm Y] getNet] ne "NULL"} {
      continue
    }
    set place($name) [centre $inst]
    lappend free $name
  }
  if {[llength $free] == 0} {
    fail "no free $vt spare NAND2 is left in the layout"
  }
  puts "spare stage: [llength $free] of [llength $pool($vt)] $vt spare NAND2 free"
  set pool($vt) $free
}

# Loop and flush compare endpoints, the D pins of their registers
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
set flush_ports [get_ports -quiet flush_tag*]
if {[llength $loop_ends] == 0 || [llength $flush_ends] == 0 || [llength $flush_ports] == 0} {
  fail "[llength $loop_ends] loop registers, [llength $flush_ends] completion table registers and\
    [llength $flush_ports] flush_tag ports found"
}

set found(loop) [find_timing_paths -path_delay max -to $loop_ends \
  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set found(flush) [find_timing_paths -path_delay max -from $flush_ports -to $flush_ends \
  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]

# Drivers on each path that a spare can follow: cell outputs whose net has
# no port
set paths {}
foreach group {loop flush} {
  if {[llength $found($group)] == 0} {
    fail "no setup path into the $group endpoints"
  }
  foreach end [lrange $found($group) 0 [expr {$path_count - 1}]] {
    set drivers {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} {
        continue
      }
      lappend drivers $pin
    }
    if {[llength $drivers] == 0} {
      fail "the $group path to [get_full_name [get_property $end endpoint]] has no cell output to split"
    }
    lappend paths [list $group [get_property $end endpoint] [get_property $end slack] $drivers]
  }
}

proc worst_slack {args} {
  set ends [find_timing_paths -path_delay max {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Trial edit: the driver keeps only the spare's inputs, and the spare's
# output takes the original loads. Both inputs go on the driver's net, so the
# NAND2 works as an inverter. The only TIEHI cells sit at the macros, and a
# wire to one would add length that the stage itself does not need.
proc trial {driver spare endpoint} {
  set net_name [get_full_name [get_nets -of_objects $driver]]
  set loads [lmap pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {get_full_name $pin}]
  set inst [$::block findInst $spare]
  set tie [[$inst findITerm A] getNet]
  if {$tie eq "NULL" || [[$inst findITerm B] getNet] ne $tie} {
    error "$spare has A and B on no common tie net"
  }
  set tie_name [$tie getName]
  set stage_net ${spare}_trial

  # dont_touch marks of the fabric, lifted in this session only
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0

  disconnect_pin $tie_name $spare/A
  disconnect_pin $tie_name $spare/B
  make_net $stage_net
  foreach load $loads {
    disconnect_pin $net_name $load
    connect_pin $stage_net $load
  }
  connect_pin $net_name $spare/A
  connect_pin $net_name $spare/B
  connect_pin $stage_net $spare/Y

  # New wires from the placement, every other net from the SPEF
  est::estimate_parasitic_net [get_nets $net_name]
  est::estimate_parasitic_net [get_nets $stage_net]
  puts "== trial: $spare after [get_full_name $driver]"
  report_net -digits 2 $net_name
  report_net -digits 2 $stage_net
  set through [worst_slack -through [get_pins $spare/Y] -to $endpoint]
  set slack [worst_slack -to $endpoint]
  if {$through eq "" || $slack eq ""} {
    error "no path through $spare to [get_full_name $endpoint]"
  }
  report_checks -path_delay max -through [get_pins $spare/Y] -to $endpoint -fields {cap slew fanout} -digits 1

  # Back to the layout as read. The SPEF is read again because the driver's
  # net kept the estimate.
  disconnect_pin $stage_net $spare/Y
  disconnect_pin $net_name $spare/A
  disconnect_pin $net_name $spare/B
  foreach load $loads {
    disconnect_pin $stage_net $load
    connect_pin $net_name $load
  }
  connect_pin $tie_name $spare/A
  connect_pin $tie_name $spare/B
  delete_net [get_nets $stage_net]
  read_spef $::env(SPEF_FILE)
  return $slack
}

# Nearest spare of each pool to any driver on the path, and its trial
source $::env(PLATFORM_DIR)/setRC.tcl
set rows {}
foreach path $paths {
  lassign $path group endpoint before drivers
  foreach vt {SLVT LVT} {
    set best {}
    set best_distance 1e9
    foreach driver $drivers {
      set cell [::sta::sta_to_db_inst [get_cells -of_objects $driver]]
      lassign [centre $cell] x y
      foreach spare $pool($vt) {
        lassign $place($spare) spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
          set best [list $driver $spare]
          set best_distance $distance
        }
      }
    }
    lassign $best driver spare
    if {[catch {trial $driver $spare $endpoint} after]} {
      fail "trial of $spare after [get_full_name $driver]: $after"
    }
    set again [worst_slack -to $endpoint]
    if {$again eq "" || abs($again - $before) > 0.01} {
      fail "[get_full_name $endpoint] has $again ps after the trial was taken back, $before ps before it"
    }
    set loads [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]
    lappend rows [list $group [get_full_name $endpoint] $before $vt $spare \
      [get_full_name [get_cells -of_objects $driver]] $loads $best_distance $after [expr {$before - $after}]]
  }
}

# Table
set table [open $out_dir/spare_stage.tsv w]
puts $table "# stage_slack_ps is an estimate: the stage's two nets are placement estimates, not routed"
puts $table [join {group endpoint slack_ps vt spare cell loads distance_um stage_slack_ps cost_ps} \t]
foreach row $rows {
  lassign $row group endpoint before vt spare cell loads distance after cost
  puts $table [join [list $group $endpoint [format %.1f $before] $vt $spare $cell $loads [format %.1f $distance] \
    [format %.1f $after] [format %.1f $cost]] \t]
}
close $table

puts "== spare stage at the slow corner (the stage's two nets estimated from the placement, not routed)"
set layout "%-6s %-36s %8s %-5s %-19s %-13s %5s %8s %8s %7s"
puts [format $layout group endpoint slack_ps vt spare cell loads dist_um stage_ps cost_ps]
foreach row $rows {
  lassign $row group endpoint before vt spare cell loads distance after cost
  puts [format $layout $group $endpoint [format %.1f $before] $vt $spare $cell $loads [format %.1f $distance] \
    [format %.1f $after] [format %.1f $cost]]
}
foreach group {loop flush} {
  foreach vt {SLVT LVT} {
    set costs {}
    set distances {}
    foreach row $rows {
      if {[lindex $row 0] eq $group && [lindex $row 3] eq $vt} {
        lappend costs [lindex $row 9]
        lappend distances [lindex $row 7]
      }
    }
    puts [format "%s %s: cost %.1f to %.1f ps at %.1f to %.1f um" $group $vt \
      [tcl::mathfunc::min {*}$costs] [tcl::mathfunc::max {*}$costs] \
      [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
  }
}
puts "table written to $out_dir/spare_stage.tsv"
