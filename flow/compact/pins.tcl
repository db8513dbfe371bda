# Block pins of the compact derivative: supply pins on the M7 edge straps,
# signal pins by edge in bit order, with the spans' clearances from
# flow/compact/settings.tcl (COMPACT_SETTINGS)

source $::env(COMPACT_SETTINGS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Supply pins
# The grid's M7 ring sides outside the core are the block's supply pins.
# Straps inside the core stay plain wires, so the drop is read from the edges.
set m7 [$tech findLayer M7]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      if {[$box xMax] > [$core xMin] && [$box xMin] < [$core xMax]} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr count
    }
  }
  if {$count != 2} {
    error "pins: $net_name has $count M7 edge straps, expected one on each side"
  }
}

proc strap_spacing {layer box} {
  set width [expr {min([$box getDX], [$box getDY])}]
  set length [expr {max([$box getDX], [$box getDY])}]
  return [$layer getSpacing $width $length]
}

# Free tracks of a layer along one edge, away from supply wires and, for
# the lower layer, away from macros that stand against the edge
proc free_tracks {edge layer_name from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {$edge in {north south}}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set half_width [expr {[$layer getWidth] / 2}]

  # Each blocked span is widened by the spacing that its width asks for.
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set clearance [expr {[strap_spacing $layer $box] + $half_width}]
        if {$vertical} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }

  # A pin may not run into a macro obstruction on its own layer within
  # reach of the edge.
  set reach [expr {round(4.0 * $dbu)}]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set near [switch $edge {
      west  {expr {[$box xMin] < [$core xMin] + $reach}}
      east  {expr {[$box xMax] > [$core xMax] - $reach}}
      south {expr {[$box yMin] < [$core yMin] + $reach}}
      north {expr {[$box yMax] > [$core yMax] - $reach}}
    }]
    if {!$near} {
      continue
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] ne $layer} {
        continue
      }
      set clearance [expr {[strap_spacing $layer $box] + $half_width}]
      if {$vertical} {
        lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      } else {
        lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }

  set free {}
  foreach track $tracks {
    if {$track < $from || $track > $to} {
      continue
    }
    set ok 1
    foreach span $blocked {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        set ok 0
        break
      }
    }
    if {$ok} {
      lappend free [list $track $layer_name]
    }
  }
  return $free
}

# Ports in bit order for a list of name patterns, one bus after another
proc ports_in_order {patterns} {
  set ports {}
  foreach pattern $patterns {
    set bus {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} {
        continue
      }
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend bus [list $bit $name]
    }
    if {[llength $bus] == 0} {
      error "pins: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $bus] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

# Spread the ports evenly over the free tracks of a span, in order from the
# south or west end. Neighbours on one layer keep a free track between them.
proc place_edge {edge layers from to patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set from [expr {round($from * $dbu)}]
  set to [expr {round($to * $dbu)}]
  set ports [ports_in_order $patterns]

  set slots {}
  foreach layer_name $layers {
    set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
    set last ""
    foreach entry [free_tracks $edge $layer_name $from $to] {
      set position [lindex $entry 0]
      if {$last ne "" && $position - $last < 2 * $pitch} {
        continue
      }
      lappend slots $entry
      set last $position
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set count [llength $ports]
  if {[llength $slots] < $count} {
    error "pins: $count ports need more than the [llength $slots] free tracks of the $edge edge"
  }
  puts "pins: $count ports on the $edge edge over [llength $slots] free tracks"

  set die [$block getDieArea]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {($index * [llength $slots] + [llength $slots] / 2) / $count}]] \
      position layer_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set depth 0.2
    set position [expr {$position / double($dbu)}]
    set inset [expr {$depth / 2}]
    switch $edge {
      north {set location [list $position [expr {[$die yMax] / double($dbu) - $inset}]]}
      south {set location [list $position [expr {[$die yMin] / double($dbu) + $inset}]]}
      east  {set location [list [expr {[$die xMax] / double($dbu) - $inset}] $position]}
      west  {set location [list [expr {[$die xMin] / double($dbu) + $inset}] $position]}
    }
    set size [expr {$edge in {north south} ? [list $width $depth] : [list $depth $width]}]
    place_pin -pin_name [lindex $ports $index] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# Spans from the macro groups
proc macro_extent {pattern} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || ![regexp $pattern [$inst getName]]} {
      continue
    }
    set bbox [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set corners [list [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] \
      [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]]
    if {$box eq {}} {
      set box $corners
    } else {
      lassign $box x0 y0 x1 y1
      lassign $corners a0 b0 a1 b1
      set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
  return $box
}

set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set microcode [macro_extent {ucode}]
set completion [macro_extent {gct}]
set buffer [macro_extent {ibuf}]

# Fetch along the whole north edge, slot by slot from west to east, with each
# slot's instruction and predecode bits together above its buffer macro, and
# the group's own bits between the two buffer groups
proc slot_ports {slot} {
  set ports {}
  for {set bit [expr {32 * $slot}]} {$bit < 32 * ($slot + 1)} {incr bit} {
    lappend ports "fetch_instr\\\[$bit\\\]"
  }
  for {set bit [expr {8 * $slot}]} {$bit < 8 * ($slot + 1)} {incr bit} {
    lappend ports "fetch_predecode\\\[$bit\\\]"
  }
  return $ports
}
set corner $compact::corner_clearance
set clear $compact::macro_clearance
if {$compact::fetch_margin < 0} {
  set fetch_ports {}
  foreach slot {0 1 2 3} {
    lappend fetch_ports {*}[slot_ports $slot]
  }
  lappend fetch_ports fetch_valid fetch_ready fetch_addr* fetch_slot_valid*
  foreach slot {4 5 6 7} {
    lappend fetch_ports {*}[slot_ports $slot]
  }
  place_edge north {M5 M7} [expr {$core_left + $corner}] [expr {$core_right - $corner}] $fetch_ports
} else {
  # Each pair's two slots stand over its pin channel, where the input
  # register can sit beside the write pins, so that no fetch bit has to
  # cross a buffer macro on M6 and come back.
  foreach {first second} {0 1 2 3 4 5 6 7} {
    set left [macro_extent "ibuf\\D*$first\\D"]
    set right [macro_extent "ibuf\\D*$second\\D"]
    set channel_left [expr {min([lindex $left 2], [lindex $right 2])}]
    set channel_right [expr {max([lindex $left 0], [lindex $right 0])}]
    place_edge north {M5 M7} [expr {$channel_left - $compact::fetch_margin}] \
      [expr {$channel_right + $compact::fetch_margin}] [concat [slot_ports $first] [slot_ports $second]]
  }
  set west_group [macro_extent {ibuf\D*[0-3]\D}]
  set east_group [macro_extent {ibuf\D*[4-7]\D}]
  place_edge north {M5 M7} [expr {[lindex $west_group 2] + $clear}] [expr {[lindex $east_group 0] - $clear}] \
    {fetch_valid fetch_ready fetch_addr* fetch_slot_valid*}
}

# Rename along the south edge, from the middle of the microcode store to the
# completion table, so that the output register stands clear of the rows
# under the store's west pair, which hold the ring station
set rename_start [expr {[lindex $microcode 0] + $compact::rename_start * ([lindex $microcode 2] - [lindex $microcode 0])}]
set rename_end [expr {[lindex $completion 0] - $clear}]
if {$compact::rename_end > 0} {
  set rename_end [expr {[lindex $completion 0] + $compact::rename_end * ([lindex $completion 2] - [lindex $completion 0])}]
}
place_edge south {M5 M7} $rename_start $rename_end {
  rename_valid rename_tag* rename_slot_valid* rename_op* rename_credit
}

# Finish and flush from the south end of the east edge, then commit, all
# between the completion table and the buffer row. Over the macros only M6
# would be free, and it is the one horizontal layer that crosses them.
place_edge east {M4 M6} [expr {[lindex $completion 3] + $clear}] [expr {[lindex $buffer 1] - $clear}] {
  finish_valid* finish_tag* finish_slot* flush_valid flush_tag* commit_valid commit_tag* commit_record*
}

# Clocks, resets, ring and scan under the microcode store, beside the ring
# station
place_edge west {M4 M6} [expr {$core_bottom + $corner / 2}] [expr {[lindex $microcode 1] - $clear}] {
  clk ring_clk rst_n ring_rst_n ring_in_valid ring_in_data* ring_station_id* ring_out_valid
  ring_out_data* scan_en scan_mode scan_in* scan_out*
}
