# ECO on the routed database. Timing and limits are read with extracted wires
# at both corners, and only what is still broken is repaired, with the rest of
# the routing kept. For a clean design nothing is written.
#
# Environment: ECO_IN, ECO_OUT, SDC_FILE, SLOW_LIBS, FAST_LIBS, PLATFORM_DIR,
# HOLD_MARGIN (ps) and FILL_CELLS

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires reach timing through a SPEF file.
proc extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(ECO_OUT)].spef
  write_spef $spef
  read_spef $spef
}
extract

# Misses
proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $capacitance]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0}]
}

if {![misses]} {
  puts "eco: nothing to repair"
  exit 0
}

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

# Repair
set before [net_pins]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)

# Only new and resized cells are legalized. Every other cell is locked where
# it stands, so that its wires can stay.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins were added, removed or moved lose their wires and are
# routed again. The router keeps the wires of every other net.
set after [net_pins]
set rerouted 0
dict for {name list} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $list} {
    set wire [[[ord::get_db_block] findNet $name] getWire]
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

extract
if {[misses]} {
  puts "eco: misses remain after the repair"
}
write_db $::env(ECO_OUT)
