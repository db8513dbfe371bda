# Timing repair of the serialize ECO on extracted wires at both corners. Only
# the cells that the ECO added may be resized, and only nets that touch them
# may be buffered: every start cell and every other net is dont_touch, so no
# start cell moves and the release's wiring stays as it is.
#
# Environment: ECO_IN, ECO_OUT, SDC_FILE, SLOW_LIBS, FAST_LIBS, PLATFORM_DIR,
# START_DEF, HOLD_MARGIN (ps) and FILL_CELLS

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
set block [ord::get_db_block]

# Extracted wires reach timing through a SPEF file.
proc extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(ECO_OUT)].spef
  write_spef $spef
  read_spef $spef
}

proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  return [expr {$setup < 0 || $hold < 0}]
}

extract
if {![misses]} {
  puts "eco: nothing to repair"
  exit 0
}

# The start cells, by name from the release's final DEF
set start {}
set file [open $::env(START_DEF)]
set reading 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set reading 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$reading && [regexp {^\s*-\s+(\S+)\s} $line - name]} {
    dict set start $name 1
  }
}
close $file

set new_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    set_dont_touch [$inst getName]
  } elseif {![string match {FILLER*} [[$inst getMaster] getName]] && ![string match {DECAP*} [[$inst getMaster] getName]]} {
    lappend new_insts $inst
  }
}
set open_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set open_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $open_nets [$net getName]]} {
    set_dont_touch [$net getName]
  }
}
puts "eco: [llength $new_insts] new cells and [dict size $open_nets] nets may change"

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

set before [net_pins]
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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

extract
if {[misses]} {
  puts "eco: misses remain after the repair"
}
write_db $::env(ECO_OUT)
