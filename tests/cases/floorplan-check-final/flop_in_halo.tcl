# u_rst_core.timed_n moved onto a row 0.5 um east of gen_ucode_ram[1], inside its halo
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst {gen_ucode_ram[1].u_ucode_ram.u_macro}]
set flop [$block findInst {u_rst_core.timed_n$_DFF_P_}]
set bounds [$macro getBBox]

# The first row that lies fully beside the macro, and the first site on it past the macro's edge
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_top [expr {$row_y + [[$row getSite] getHeight]}]
  if {$row_y > [$bounds yMin] && $row_top < [$bounds yMax]} {
    set site [$row getSpacing]
    set x [expr {$row_x + $site * int(ceil(([$bounds xMax] + $dbu / 2 - $row_x) / double($site)))}]
    $flop setPlacementStatus PLACED
    $flop setLocation $x $row_y
    $flop setOrient [$row getOrient]
    break
  }
}
write_db $::env(OUT)
