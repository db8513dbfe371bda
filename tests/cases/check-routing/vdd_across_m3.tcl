# A 5 um piece of VDD on M3 laid across the signal wires at the middle of the core
read_db $::env(IN)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M3]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set strap [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $strap $layer $x $y [expr {$x + 5 * $dbu}] [expr {$y + 72 * $dbu / 1000}] STRIPE
write_db $::env(OUT)
