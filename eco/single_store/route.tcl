# Single-store ECO, step 2, in a scratch session from the edited DEF: every
# net that the patch does not touch becomes special wiring, so that the
# router sees it as fixed and cannot move it, and only the changed nets are
# routed, on M2 to M6. Their wiring is then spliced into the edited DEF.
#
# Environment: LEFS, DEF_IN, CHANGED_NETS, DEF_OUT, DRC_REPORT, THREADS

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

set file [open $::env(CHANGED_NETS)]
set changed {}
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file

# Held nets: each wire's shapes and vias become special wiring
set held 0
set shapes 0
set rerouted 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set boxes {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "eco: net [$net getName] holds a via that is not a technology via"
      }
      lappend boxes [list via $via $x $y]
    } else {
      lappend boxes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    if {[lindex $box 0] eq "via"} {
      lassign $box - via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $box - layer x1 y1 x2 y2
      odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
    }
    incr shapes
  }
  incr held
}
puts "eco: $held nets held as special wiring ($shapes shapes), $rerouted nets to route"
if {$rerouted != [dict size $changed]} {
  error "eco: [dict size $changed] changed nets listed, $rerouted found in the DEF"
}

# Only the changed nets are regular now
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(DRC_REPORT) \
  -droute_end_iter 64 -verbose 1
write_def $::env(DEF_OUT)
