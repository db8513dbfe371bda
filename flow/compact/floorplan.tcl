# Floorplan of the compact derivative: buffer pairs in the north corners,
# microcode store as one row against the west edge, completion table in the
# south-east corner, halos and a keep-out. The sizes come from
# flow/compact/settings.tcl (COMPACT_SETTINGS), the macros are found by master
# and name, and the groups are placed from the core's edges.

source $::env(COMPACT_SETTINGS)
set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Outline
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Macros by master and instance name, ordered by index
proc find_macro_group {master pattern} {
  set group {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend group [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $group]
}

set ibuf [find_macro_group fakeregfile_64x64 {ibuf\D*(\d+)}]
set ucode [find_macro_group fakeram_256x64 {ucode\D*(\d+)}]
set gct [find_macro_group fakeregfile_64x64 {gct\D*(\d+)}]
if {[llength $ibuf] != 8 || [llength $ucode] != 4 || [llength $gct] != 4} {
  error "floorplan: found [llength $ibuf] buffer, [llength $ucode] microcode and\
    [llength $gct] completion table macros, expected 8, 4 and 4"
}

set regfile [[lindex $ibuf 0 1] getMaster]
set ram [[lindex $ucode 0 1] getMaster]
set regfile_width [um [$regfile getWidth]]
set regfile_height [um [$regfile getHeight]]
set ram_width [um [$ram getWidth]]
set ram_height [um [$ram getHeight]]

# Each mirrored pair faces its pins across one channel. Pairs side by side or
# stacked are kept apart by strips narrower than two halos, so they hold no
# rows and serve as routing channels only.
set pin_channel $compact::pin_channel
set pair_gap $compact::pair_gap
set halo $compact::halo

# Macro rows sit on the M4 track pitch, so that every pin lands on a track.
proc snap_down {y} {
  set track [um [[[ord::get_db_tech] findLayer M4] getPitch]]
  return [expr {floor($y / $track + 1e-6) * $track}]
}

proc place {entry x y orient} {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Instruction buffer, two pairs in each of the north corners, slots 0 to 3 in
# the west and 4 to 7 in the east, so that no buffer macro stands far from the
# east and west edges where the supply enters
set pair_width [expr {2 * $regfile_width + $pin_channel}]
set buffer_bottom [snap_down [expr {$core_top - $regfile_height}]]
foreach {first second x} [list 0 1 $core_left \
                             2 3 [expr {$core_left + $pair_width + $pair_gap}] \
                             4 5 [expr {$core_right - 2 * $pair_width - $pair_gap}] \
                             6 7 [expr {$core_right - $pair_width}]] {
  place [lindex $ibuf $first] $x $buffer_bottom MY
  place [lindex $ibuf $second] [expr {$x + $regfile_width + $pin_channel}] $buffer_bottom R0
}

# Microcode store, one row of two pairs against the west edge under the west
# buffer group, so that both pairs draw their supply from the west edge. The
# gap between them holds rows, so that the pin channels of both can drain
# into them.
set microcode_gap $compact::microcode_gap
set ram_pair [expr {2 * $ram_width + $pin_channel}]
set microcode_bottom [snap_down [expr {$buffer_bottom - $microcode_gap - $ram_height}]]
foreach {first second x} [list 0 1 $core_left 2 3 [expr {$core_left + $ram_pair + $pair_gap}]] {
  place [lindex $ucode $first] $x $microcode_bottom MY
  place [lindex $ucode $second] [expr {$x + $ram_width + $pin_channel}] $microcode_bottom R0
}
set rows_under [expr {$microcode_bottom - $core_bottom - $halo}]
if {$rows_under < $compact::rows_under_microcode} {
  error "floorplan: [format %.2f $rows_under] um of rows under the microcode store, less than\
    $compact::rows_under_microcode um"
}
puts [format "floorplan: %.2f um of rows under the microcode store" $rows_under]

# Completion table, one row of two pairs in the south-east corner, over a
# strip that lets its pin channels out to the west
set edge_strip $compact::edge_strip
set x [expr {$core_right - 2 * $pair_width - $pair_gap}]
set y [snap_down [expr {$core_bottom + $edge_strip}]]
foreach {first second} {0 1 2 3} {
  place [lindex $gct $first] $x $y MY
  place [lindex $gct $second] [expr {$x + $regfile_width + $pin_channel}] $y R0
  set x [expr {$x + $pair_width + $pair_gap}]
}

# Halos
# No cell comes within 2 um of a macro. Tapcell cuts the rows there too, with
# MACRO_ROWS_HALO_X and _Y at the same width.
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach entry [concat $ibuf $ucode $gct] {
  lassign [box_um [lindex $entry 1]] x0 y0 x1 y1
  create_blockage -region [list [expr {max($x0 - $halo, $core_left)}] [expr {max($y0 - $halo, $core_bottom)}] \
    [expr {min($x1 + $halo, $core_right)}] [expr {min($y1 + $halo, $core_top)}]]
}

# Keep-out
# The strip under the completion table is the way out of the bottom of its
# pin channels on M2 to M4. The halos leave it without rows except at the
# mouths of the channels and west of the table, so we cut those rows too,
# before tapcell, and no cell or tap can stand there.
proc keep_out {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  create_blockage -region [list $x0 $y0 $x1 $y1]
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set count [$row getSiteCount]
    lassign [$row getOrigin] origin_x origin_y
    odb::dbRow_destroy $row
    set left [expr {($x0 - $origin_x) / $spacing}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $left $spacing
    }
    set right [expr {($x1 - $origin_x + $spacing - 1) / $spacing}]
    if {$right < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $right * $spacing}] $origin_y \
        $orient $direction [expr {$count - $right}] $spacing
    }
  }
}
lassign [box_um [lindex $gct 0 1]] completion_left completion_bottom
keep_out [expr {$completion_left - $halo}] $core_bottom $core_right $completion_bottom

# Band limits
# The rows under the microcode row and between it and the west buffer group
# carry the west macros' traffic east. A partial blockage caps their cell
# density, so that the placer moves the surplus to the emptier rows east.
lassign [box_um [lindex $ucode 0 1]] - microcode_bottom - microcode_top
lassign [box_um [lindex $ucode end 1]] - - microcode_right
if {$compact::band_density > 0} {
  create_blockage -region [list $core_left $core_bottom [expr {$microcode_right + $halo}] \
    [expr {$microcode_bottom - $halo}]] -max_density $compact::band_density
}
if {$compact::gap_density > 0} {
  lassign [box_um [lindex $ibuf 3 1]] - buffer_bottom buffer_right
  create_blockage -region [list $core_left [expr {$microcode_top + $halo}] [expr {$buffer_right + $halo}] \
    [expr {$buffer_bottom - $halo}]] -max_density $compact::gap_density
}
