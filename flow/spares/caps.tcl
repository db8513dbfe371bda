# Density caps for global placement where release 1.0.1's global route
# overflowed: the pin channels of the microcode store, the band of rows
# under it that carries the rename outputs, and the rows under the fourth
# buffer macro. gplace.tcl takes them off again before detailed placement.

set block [ord::get_db_block]
set halo 2.0

proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc macro {group index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "${group}\\D*(\\d+)" [$inst getName] -> number]
        && $number == $index} {
      return $inst
    }
  }
  error "density caps: no macro $group $index"
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Microcode pin channels
foreach {left right} {0 1 2 3} {
  lassign [box_um [macro ucode $left]] - bottom channel_left top
  lassign [box_um [macro ucode $right]] channel_right
  create_blockage -region [list [expr {$channel_left + $halo}] $bottom [expr {$channel_right - $halo}] $top] \
    -max_density $::env(SPARES_CHANNEL_DENSITY)
}

# Band under the microcode store, east of its first pair, and west of the
# completion table
lassign [box_um [macro ucode 2]] band_left microcode_bottom
lassign [box_um [macro gct 0]] table_left
create_blockage -region [list $band_left $core_bottom [expr {$table_left - $halo}] \
  [expr {$core_bottom + $::env(SPARES_BAND_HEIGHT)}]] -max_density $::env(SPARES_BAND_DENSITY)

# Rows under the fourth buffer macro
lassign [box_um [macro ibuf 3]] buffer_left buffer_bottom buffer_right
create_blockage -region [list [expr {$buffer_left - $halo}] [expr {$buffer_bottom - $halo - 8.0}] \
  [expr {$buffer_right + $halo}] [expr {$buffer_bottom - $halo}]] -max_density $::env(SPARES_CHANNEL_DENSITY)
