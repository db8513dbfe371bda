# gen_ucode_ram[1] moved one site (54 nm) east, which keeps its channel, halo and grid
read_db $::env(IN)
set block [ord::get_db_block]
set macro [$block findInst {gen_ucode_ram[1].u_ucode_ram.u_macro}]
lassign [$macro getLocation] x y

# A FIRM macro keeps its origin, so it is released for the move and fixed again
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 54 * [$block getDbUnitsPerMicron] / 1000}] $y
$macro setPlacementStatus FIRM
write_db $::env(OUT)
