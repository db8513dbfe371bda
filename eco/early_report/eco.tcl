# Early-report ECO on a routed database: the edits, placement of the new
# cells beside the cells they connect with every start cell locked, and
# incremental routing of the nets that changed.
#
# Environment: ECO_IN, ECO_OUT, ECO_EDITS, FILL_CELLS, NETS_OUT

read_db $::env(ECO_IN)
set block [ord::get_db_block]

# Pins of every net and where they stand, to find the nets that change
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

remove_fillers
set before [net_pins]
set start_insts [$block getInsts]

# Edits
source $::env(ECO_EDITS)
puts "eco: [llength $eco_insts] cells added"

# Each new cell goes to the mean of the placed cells on its nets, a few times
# over, so that the buffers settle between their flop and their XOR2s. Nets
# of more than a dozen pins say little about where a cell belongs.
for {set round 0} {$round < 8} {incr round} {
  foreach inst $eco_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer isPlaced]} {
          lappend points [center $peer]
        }
      }
    }
    if {[llength $points] > 0} {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $eco_insts {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Only the new cells are legalized.
set locked {}
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins were added, removed or moved lose their wires
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
set after [net_pins]
set changed {}
dict for {name list} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $list} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
}
puts "eco: [llength $changed] nets routed again"
set file [open $::env(NETS_OUT) w]
puts $file [join [lsort $changed] "\n"]
close $file
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64
# A database read from DEF has no connection rules, so the fill cells would
# stay off the supplies
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(ECO_OUT)
