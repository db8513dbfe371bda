# Serialize ECO on the routed database of release 1.0.1: the edits, placement
# of the new cells with every start cell locked, the new flop in a core scan
# chain, and incremental routing of the nets that changed.
#
# Environment: ECO_IN, ECO_OUT, ECO_EDITS, SCAN_CHAINS_IN, SCAN_CHAINS_OUT,
# FILL_CELLS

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

# Each new cell starts at the mean of the start cells on its nets, or, with
# none, of the new cells placed so far. Nets of more than a dozen pins (the
# scan enable branches) say nothing about where a cell belongs.
set start_set {}
foreach inst $start_insts {
  dict set start_set [$inst getName] 1
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $eco_insts {
    if {[$inst isPlaced] && [string match *serialize_q* [$inst getName]]} {
      continue
    }
    set points {}
    set new_points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ![$peer isPlaced]} {
          continue
        }
        if {[dict exists $start_set [$peer getName]]} {
          lappend points [center $peer]
        } else {
          lappend new_points [center $peer]
        }
      }
    }
    if {[llength $points] == 0} {
      set points $new_points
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

  # The flop stands with the core side's write logic, on the ring station's
  # clock branch. Its output is a register path with most of a cycle to reach
  # the loop's gates.
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst $eco_insts {
    if {[string match eco_serialize_core_* [$inst getName]] && [$inst isPlaced]} {
      lassign [center $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    foreach inst $eco_insts {
      if {[string match *serialize_q* [$inst getName]]} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}
foreach inst $eco_insts {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# The new flop takes the clock leaf net nearest to it, of the ring station's
# core side clock.
set flop [$block findInst {u_ring.serialize_q$_DFFE_PP_}]
lassign [center $flop] flop_x flop_y
set best ""
set best_distance 1e12
foreach inst [list {*}$start_insts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]
      || !([string match u_ring.core_* $name] || [string match u_ring.ucode_req* $name])} {
    continue
  }
  lassign [center $inst] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
puts "eco: clock from [[[$best findITerm CLK] getNet] getName] (next to [$best getName])"
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$best findITerm CLK] getNet]

# Scan: the new flop goes ahead of the nearest core chain flop on its own
# clock net, so that the scan path sees no skew, and its QN takes over that
# flop's scan input.
set chains {}
set file [open $::env(SCAN_CHAINS_IN)]
gets $file header
while {[gets $file line] >= 0} {
  lappend chains [split $line "\t"]
}
close $file
set best ""
set best_distance 1e12
set flop_clock [[$flop findITerm CLK] getNet]
foreach entry $chains {
  lassign $entry chain position clock name
  if {$clock ne "clk"} {
    continue
  }
  set inst [$block findInst $name]
  if {[[$inst findITerm CLK] getNet] ne $flop_clock} {
    continue
  }
  lassign [center $inst] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$distance < $best_distance} {
    set best $entry
    set best_distance $distance
  }
}
lassign $best best_chain best_position - best_name
set next [$block findInst $best_name]
set scan_net [[$next findITerm SI] getNet]
[$flop findITerm SI] connect $scan_net
[$next findITerm SI] disconnect
[$next findITerm SI] connect [[$flop findITerm QN] getNet]
set file [open $::env(SCAN_CHAINS_OUT) w]
puts $file $header
foreach entry $chains {
  lassign $entry chain position clock name
  if {$chain == $best_chain && $position == $best_position} {
    puts $file "$chain\t$position\tclk\tu_ring.serialize_q\$_DFFE_PP_"
  }
  if {$chain == $best_chain && $position >= $best_position} {
    incr position
  }
  puts $file "$chain\t$position\t$clock\t$name"
}
close $file
puts "eco: scan chain $best_chain, position $best_position, ahead of $best_name"
global_connect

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

# Nets whose pins were added, removed or moved lose their wires
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
set after [net_pins]
set rerouted 0
dict for {name list} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $list} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
