# Scan stitch: 16 chains by location, chains 0-14 on clk and chain 15 on ring_clk

set block [ord::get_db_block]
set core_chains 15
set longest 499

# The port that a clock net comes from, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock domain
set domains(clk) {}
set domains(ring_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists domains($root)]} {
    error "scan stitch: [$inst getName] is clocked from '$root'"
  }
  lappend domains($root) [list {*}[center $inst] $inst]
}

# Out along the lower half of a band and back along the upper half
proc serpentine {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -integer -index 0 [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 0 [lrange $flops $half end]]
  return [concat $lower $upper]
}

# Chains 0-14 take equal bands of the clk flops from south to north
set core_flops [lsort -integer -index 1 $domains(clk)]
set count [llength $core_flops]
if {$count > $core_chains * $longest} {
  error "scan stitch: $count clk flops do not fit $core_chains chains of $longest"
}
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list clk [serpentine [lrange $core_flops $first $last]]]
}
if {[llength $domains(ring_clk)] > $longest} {
  error "scan stitch: [llength $domains(ring_clk)] ring_clk flops do not fit one chain"
}
lappend chains [list ring_clk [serpentine $domains(ring_clk)]]

# The net behind a port, past any buffers, that a tie cell drives
proc tied_input {bterm} {
  set net [$bterm getNet]
  set input $bterm
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} {
      return $input
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      error "scan stitch: [$bterm getName] is driven by [$driver getName], not a tie"
    }
    set input [$driver findITerm A]
    set net [$input getNet]
  }
  return $input
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# The net behind an input port, past its port buffer if it has one
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$bterm getName]_net"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffered [[[lindex $loads 0] getInst] findITerm Y]
    if {[$buffered getNet] ne "NULL"} {
      return [$buffered getNet]
    }
  }
  return $net
}

# Stitching
# Every SE pin still hangs on one net, the port's or its buffer's.
set scan_en [[[lindex $chains 0 1 0 2] findITerm SE] getNet]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]
set list_file [open $results/scan_chains.tsv w]
puts $list_file "chain\tposition\tclock\tinstance"
set index 0
foreach entry $chains {
  lassign $entry clock flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no scan_in or scan_out port for chain $index"
  }
  if {[llength $flops] == 0} {
    error "scan stitch: chain $index has no flops"
  }

  set previous [port_net $scan_in]
  set position 0
  foreach flop $flops {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    puts $list_file "$index\t$position\t$clock\t[string map {\\ {}} [$inst getName]]"
    incr position
  }

  # scan_out is tied low in the RTL; the chain's last QN takes over the tie's
  # load. The port buffers were put in before the chains existed, and a tied
  # port gets none, so such a port gets its buffer here, beside the pin.
  set flavour [lindex [split [[[lindex $flops 0 2] getMaster] getName] _] end]
  set tied [tied_input $scan_out]
  $tied disconnect
  if {$tied eq $scan_out} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour] \
      "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    $scan_out connect $port_net
    [$buffer findITerm Y] connect $port_net
    set pin [$scan_out getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$pin xMin], [$core xMin])}] [expr {[$pin yMin]}]
    $buffer setPlacementStatus PLACED
    set tied [$buffer findITerm A]
  }
  $tied connect $previous

  # Each chain gets its own scan_en branch, driven from the chain's centre
  set x 0
  set y 0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 0]}]
    set y [expr {$y + [lindex $flop 1]}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour] "scan_en_buffer_$index"]
  set branch [odb::dbNet_create $block "scan_en_branch_$index"]
  [$buffer findITerm A] connect $scan_en
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  foreach flop $flops {
    set se [[lindex $flop 2] findITerm SE]
    $se disconnect
    $se connect $branch
  }
  incr index
}
close $list_file

# The new buffers take their supply from the grid's connection rules.
global_connect

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

puts "scan stitch: [llength $chains] chains written to $results/scan_chains.tsv"
