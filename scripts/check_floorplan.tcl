# Floorplan and scan check of a placed or routed design, with the flow's settings from the environment

set failures 0
set passes 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# A miss that signoff/pending lists under its key (a key without a colon, one of
# the project's own checks) is printed as open and does not fail the check.
set opens 0

proc miss {key message} {
  global opens
  set listed 0
  if {[file readable signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] "\n"] {
      if {[lindex [split [string trim $line]] 0] eq $key} {
        set listed 1
      }
    }
    close $pending
  }
  if {$listed} {
    incr opens
    puts "OPEN: $message (signoff/pending: $key)"
  } else {
    fail $message
  }
}

proc pass {message} {
  global passes
  incr passes
  puts "ok: $message"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "the flow setting $name is not given"
    return ""
  }
  return $::env($name)
}

# A section passes only if it added no failure
proc pass_if_clean {before message} {
  global failures
  if {$failures == $before} {
    pass $message
  }
}

# An item that cannot be judged on this design is printed as not judged
set unjudged 0

proc not_judged {message} {
  global unjudged
  incr unjudged
  puts "not judged: $message"
}

proc finish {} {
  global failures passes opens unjudged
  set summary "floorplan check: $passes passed, $failures failed, $opens open"
  if {$unjudged > 0} {
    append summary ", $unjudged not judged"
  }
  puts $summary
  exit [expr {$failures > 0}]
}

# Outline figures, the release's unless the environment gives others
proc figure {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $default
  }
  if {![string is double -strict $::env($name)]} {
    fail "$name is '$::env($name)', not a number"
    return $default
  }
  return $::env($name)
}

proc grouped {number} {
  set text [format %g $number]
  if {$number == round($number)} {
    set text [format %d [expr {round($number)}]]
  }
  while {[regsub {^(\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

set die_area_max [figure FLOORPLAN_CHECK_DIE_AREA_MAX 21400]
set aspect_min [figure FLOORPLAN_CHECK_ASPECT_MIN 1.5]
set aspect_max [figure FLOORPLAN_CHECK_ASPECT_MAX 1.7]
set utilization_min [figure FLOORPLAN_CHECK_UTILIZATION_MIN 51]
set utilization_max [figure FLOORPLAN_CHECK_UTILIZATION_MAX 53]
set utilization_planned [figure FLOORPLAN_CHECK_UTILIZATION_PLANNED 52]

# Design
set design [setting FLOORPLAN_CHECK_DESIGN]
if {$design eq "" || ![file exists $design]} {
  fail "no placed design to read ('$design')"
  finish
}
if {[file extension $design] eq ".def"} {
  foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Spare cells
# The instances of the spare map are counted apart from the design's cells
# in the utilization, the halos and the scan chains below.
source [file join [file dirname [info script]] spare_map.tcl]
set spares [dict create]
set spare_map [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : ""}]
if {$spare_map eq ""} {
  puts "not run: spare cells, no spare map given (SPARE_MAP)"
} elseif {[catch {read_spare_map $spare_map} spares]} {
  fail $spares
  set spares [dict create]
} else {
  set before $failures
  set spare_flops 0
  dict for {name entry} $spares {
    lassign $entry master kind
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "the spare map lists $name, which the layout lacks"
    } elseif {[[$inst getMaster] getName] ne $master} {
      fail "$name is [[$inst getMaster] getName] in the layout, $master in the spare map"
    }
    if {$kind eq "flop"} {
      incr spare_flops
    }
  }
  pass_if_clean $before "[dict size $spares] spare instances of $spare_map in the layout:\
    $spare_flops flops and [expr {[dict size $spares] - $spare_flops}] other cells"
}

# Routed layout
# A design whose signal nets have wires is past repair and the clock tree.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {a b {tolerance 0.06}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Outline
# The core is the flow's CORE_AREA, checked below. Its size follows from the
# starting utilization, which is held around the planned figure.
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
if {$core_width > $core_height} {
  pass [format "core is %.2f x %.2f um, long edges north and south" $core_width $core_height]
} else {
  fail [format "core is %.2f x %.2f um, whose long edges are not north and south" $core_width $core_height]
}
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
foreach {side margin} [list west [expr {$core_left - $die_left}] east [expr {$die_right - $core_right}] \
    south [expr {$core_bottom - $die_bottom}] north [expr {$die_top - $core_top}]] {
  if {$margin < 1.6} {
    fail "$side die margin of $margin um leaves no room for the edge straps"
  }
}
# Die area and aspect, the outline's goals. Sign-off's goal item cannot
# read the aspect (see signoff/pending), so this stands in for both.
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set die_area [expr {$die_width * $die_height}]
set die_aspect [expr {$die_width / $die_height}]
set message [format "die %.2f x %.2f um, %.0f um2 at an aspect of %.3f" $die_width $die_height $die_area $die_aspect]
if {$die_area <= $die_area_max && $die_aspect >= $aspect_min && $die_aspect <= $aspect_max} {
  pass $message
} else {
  fail "$message, outside at most [grouped $die_area_max] um2 and [format %g $aspect_min] to [format %g $aspect_max]"
}
set settings_core [setting CORE_AREA]
if {$settings_core ne ""} {
  set expected [list $core_left $core_bottom $core_right $core_top]
  set same 1
  foreach given $settings_core value $expected {
    if {$given eq "" || ![near $given $value 0.001]} {
      set same 0
    }
  }
  if {$same} {
    pass "CORE_AREA matches the design"
  } else {
    fail "CORE_AREA is '$settings_core', the design's core is $expected"
  }
}

# Utilization: standard cells and macros over the core, taps, fill and spares left out
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells {}
set spare_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -- [$master getType] {
    BLOCK {set macro_area [expr {$macro_area + $area}]}
    CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_ANTENNACELL {
      if {[dict exists $spares [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        lappend spare_cells $inst
      } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
      }
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set message [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {[llength $spare_cells] > 0} {
  set message [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, %d spare cells of %.1f um2 counted apart)" \
    $utilization $cell_area $macro_area [llength $spare_cells] $spare_area]
}
# Repair and the clock tree add cells after placement, so a routed layout
# holds the final utilization, not the starting one. It is printed for the
# record, and the run on the global placement judges the starting figure.
if {$routed} {
  not_judged "final $message, which is not the starting utilization"
} elseif {$utilization >= $utilization_min && $utilization <= $utilization_max} {
  pass $message
} else {
  miss floorplan_utilization [format "%s, outside %g%% to %g%% around the planned %g%%" $message \
    $utilization_min $utilization_max $utilization_planned]
}

# Macros by master and name
proc macro_group {master pattern} {
  set group {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      lappend group [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $group]
}
set ibuf [macro_group fakeregfile_64x64 {ibuf\D*(\d+)}]
set ucode [macro_group fakeram_256x64 {ucode\D*(\d+)}]
set gct [macro_group fakeregfile_64x64 {gct\D*(\d+)}]
set macros {}
foreach entry [concat $ibuf $ucode $gct] {
  lappend macros [lindex $entry 1]
}
set block_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr block_count
  }
}
if {[llength $ibuf] == 8 && [llength $ucode] == 4 && [llength $gct] == 4 && $block_count == 16} {
  pass "16 macros found"
} else {
  fail "found [llength $ibuf] buffer, [llength $ucode] microcode and [llength $gct] completion\
    table macros of $block_count blocks, planned 8, 4 and 4"
}

set before $failures
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {$x0 < $core_left - 1e-6 || $y0 < $core_bottom - 1e-6 || $x1 > $core_right + 1e-6 || $y1 > $core_top + 1e-6} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Orientation and edges
# Even indices are mirrored (pins east), odd ones face them from the east.
proc check_macro {entry orient edges} {
  global core_left core_right core_top core_bottom
  set inst [lindex $entry 1]
  set name [$inst getName]
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], planned $orient"
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach edge $edges {
    set gap [switch $edge {
      west {expr {$x0 - $core_left}}
      east {expr {$core_right - $x1}}
      north {expr {$core_top - $y1}}
      south {expr {$y0 - $core_bottom}}
    }]
    if {$gap > 0.05} {
      fail "$name stands [format %.3f $gap] um off the $edge edge"
    }
  }
}
if {[llength $ibuf] == 8} {
  foreach {index orient edges} {0 MY {west north} 1 R0 north 2 MY north 3 R0 north
                                 4 MY north 5 R0 north 6 MY north 7 R0 {east north}} {
    check_macro [lindex $ibuf $index] $orient $edges
  }
}
if {[llength $ucode] == 4} {
  foreach {index orient edges} {0 MY west 1 R0 {} 2 MY {} 3 R0 {}} {
    check_macro [lindex $ucode $index] $orient $edges
  }
}
if {[llength $gct] == 4} {
  foreach {index orient edges} {0 MY {} 1 R0 {} 2 MY {} 3 R0 east} {
    check_macro [lindex $gct $index] $orient $edges
  }
}

# Pin channels: each mirrored macro faces its partner across 8 to 14 um
proc check_channel {left right} {
  set a [lindex $left 1]
  set b [lindex $right 1]
  lassign [box_um [$a getBBox]] - a_bottom a_right a_top
  lassign [box_um [$b getBBox]] b_left b_bottom - b_top
  set width [expr {$b_left - $a_right}]
  if {$width < 8.0 || $width > 14.0 || ![near $a_bottom $b_bottom 0.5] || ![near $a_top $b_top 0.5]} {
    fail "[$a getName] and [$b getName] do not face each other across an 8 to 14 um channel"
  }
}
if {[llength $ibuf] == 8 && [llength $ucode] == 4 && [llength $gct] == 4} {
  foreach {group left right} [list $ibuf 0 1 $ibuf 2 3 $ibuf 4 5 $ibuf 6 7 $ucode 0 1 $ucode 2 3 $gct 0 1 $gct 2 3] {
    check_channel [lindex $group $left] [lindex $group $right]
  }
  pass_if_clean $before "16 macros fixed, apart, oriented and placed as planned"
}

# Macros and rows against the reference layout
# The layout tool cannot read a DEF into a second database, so the reference DEF is
# read as text: its units, die area, rows and the components whose master is
# a block.
set reference [expr {[info exists ::env(FLOORPLAN_CHECK_REFERENCE_DEF)] ? $::env(FLOORPLAN_CHECK_REFERENCE_DEF) : ""}]
set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}

proc row_text {key} {
  lassign $key site x y orient columns rows step_x step_y
  return [format "%s row at (%.3f, %.3f) %s, %d by %d sites, step %.3f %.3f" $site [um $x] [um $y] $orient \
    $columns $rows [um $step_x] [um $step_y]]
}

# Rows of one side that the other lacks, as a list of keys
proc rows_only_in {these those} {
  set counts [dict create]
  foreach key $those {
    dict incr counts $key
  }
  set only {}
  foreach key $these {
    if {[dict exists $counts $key] && [dict get $counts $key] > 0} {
      dict incr counts $key -1
    } else {
      lappend only $key
    }
  }
  return $only
}

if {$reference eq ""} {
  puts "not run: macros and rows against a reference layout, FLOORPLAN_CHECK_REFERENCE_DEF is not set"
} elseif {[catch {open $reference} channel]} {
  fail "cannot read the reference DEF '$reference'"
} else {
  set text [read $channel]
  close $channel
  set before $failures
  set components_start [string first "\nCOMPONENTS " $text]
  set components_end [string first "\nEND COMPONENTS" $text]
  if {![regexp -line {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> def_units]} {
    fail "the reference DEF $reference gives no distance units"
  } elseif {$dbu % $def_units != 0} {
    fail "the reference DEF $reference is in units of 1/$def_units um, which the layout's 1/$dbu um cannot hold"
  } elseif {$components_start < 0 || $components_end < $components_start} {
    fail "the reference DEF $reference has no COMPONENTS section"
  } else {
    set scale [expr {$dbu / $def_units}]
    set header [string range $text 0 $components_start]

    # Die area
    set die [$block getDieArea]
    if {![regexp -line {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $header \
        -> x0 y0 x1 y1]} {
      fail "the reference DEF $reference has no rectangular die area"
    } elseif {[list [expr {$x0 * $scale}] [expr {$y0 * $scale}] [expr {$x1 * $scale}] [expr {$y1 * $scale}]] ne \
        [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
      fail [format "die area (%.3f, %.3f) to (%.3f, %.3f) um, the reference has (%.3f, %.3f) to (%.3f, %.3f) um" \
        {*}[box_um $die] [um [expr {$x0 * $scale}]] [um [expr {$y0 * $scale}]] [um [expr {$x1 * $scale}]] \
        [um [expr {$y1 * $scale}]]]
    }

    # Rows by site, origin, orientation, count and step, whatever their names
    set reference_rows {}
    foreach line [regexp -all -line -inline {^\s*ROW\s.*$} $header] {
      if {![regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;\s*$} \
          $line -> site x y orient columns rows step_x step_y]} {
        fail "unread row in the reference DEF: [string trim $line]"
        continue
      }
      if {$columns eq ""} {
        set columns 1
        set rows 1
      }
      if {$step_x eq ""} {
        lassign {0 0} step_x step_y
      }
      if {$columns == 1 && $rows == 1} {
        lassign {0 0} step_x step_y
      }
      lappend reference_rows [list $site [expr {$x * $scale}] [expr {$y * $scale}] [dict get $def_orients $orient] \
        $columns $rows [expr {$step_x * $scale}] [expr {$step_y * $scale}]]
    }
    set layout_rows {}
    foreach row [$block getRows] {
      lassign [$row getOrigin] x y
      set count [$row getSiteCount]
      if {[$row getDirection] eq "VERTICAL"} {
        set key [list 1 $count 0 [$row getSpacing]]
      } else {
        set key [list $count 1 [$row getSpacing] 0]
      }
      if {$count == 1} {
        set key {1 1 0 0}
      }
      lappend layout_rows [list [[$row getSite] getName] $x $y [$row getOrient] {*}$key]
    }
    set layout_only [rows_only_in $layout_rows $reference_rows]
    set reference_only [rows_only_in $reference_rows $layout_rows]
    foreach key [lrange $layout_only 0 4] {
      fail "[row_text $key] in the layout, not in the reference"
    }
    foreach key [lrange $reference_only 0 4] {
      fail "[row_text $key] in the reference, not in the layout"
    }
    if {[llength $layout_only] + [llength $reference_only] > 10} {
      fail "[llength $layout_only] rows of the layout and [llength $reference_only] of the reference differ in all"
    }

    # Macros: every block instance by name, master, place and orientation.
    # Names are compared without their escapes, which the layout keeps.
    set block_masters [dict create]
    set reference_macros [dict create]
    foreach statement [split [string range $text $components_start $components_end] ";"] {
      if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master_name]} {
        continue
      }
      if {![dict exists $block_masters $master_name]} {
        set master [$db findMaster $master_name]
        dict set block_masters $master_name [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}]
        if {$master eq "NULL"} {
          fail "the reference DEF places $master_name, which the layout's libraries lack"
        }
      }
      if {![dict get $block_masters $master_name]} {
        continue
      }
      set name [string map {\\ {}} $name]
      if {[regexp {\+\s*(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $statement -> x y orient]} {
        dict set reference_macros $name [list $master_name [expr {$x * $scale}] [expr {$y * $scale}] \
          [dict get $def_orients $orient]]
      } else {
        dict set reference_macros $name [list $master_name unplaced]
      }
    }
    set compared 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
      }
      set name [string map {\\ {}} [$inst getName]]
      if {![dict exists $reference_macros $name]} {
        fail "macro $name is not in the reference"
        continue
      }
      incr compared
      lassign [dict get $reference_macros $name] master_name x y orient
      lassign [$inst getLocation] layout_x layout_y
      set placed [list [[$inst getMaster] getName] $layout_x $layout_y [$inst getOrient]]
      if {[lindex $placed 0] ne $master_name} {
        fail "macro $name is [lindex $placed 0], the reference has $master_name"
      } elseif {$x eq "unplaced"} {
        fail "macro $name is not placed in the reference"
      } elseif {$placed ne [list $master_name $x $y $orient]} {
        fail [format "macro %s stands at (%.3f, %.3f) %s, the reference has (%.3f, %.3f) %s" $name \
          [um $layout_x] [um $layout_y] [$inst getOrient] [um $x] [um $y] $orient]
      }
      dict unset reference_macros $name
    }
    foreach name [dict keys $reference_macros] {
      fail "the reference's macro $name is not in the layout"
    }
    set message "$compared macros and [llength $layout_rows] rows compared with [llength $reference_rows] rows of $reference"
    if {$failures == $before} {
      pass "$message: places, orientations, rows and die area the same"
    } else {
      set differences [expr {$failures - $before}]
      fail "$message: $differences [expr {$differences == 1 ? "difference" : "differences"}]"
    }
  }
}

# Halos and keep-outs
# Cells are judged by their centres, so that a global placement can be checked too.
set before $failures
set halo 2.0
set keepouts {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list "halo of [$inst getName]" [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
    [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
if {[llength $gct] == 4} {
  lassign [box_um [[lindex $gct 0 1] getBBox]] completion_left completion_bottom
  lappend keepouts [list "strip under the completion table" [expr {$completion_left - $halo}] $core_bottom \
    $core_right $completion_bottom]
}
set blockages [llength [$block getBlockages]]
if {$blockages < [llength $keepouts]} {
  fail "the design holds $blockages placement blockages for [llength $keepouts] halos and keep-outs"
}
# A global placement is not legal yet, and its cells spill a little into the
# halos. Those are judged only once the cells stand on rows.
set row_heights {}
foreach row [$block getRows] {
  dict set row_heights [lindex [$row getOrigin] 1] 1
}
set off_rows 0
foreach inst [concat $cells $spare_cells] {
  if {![dict exists $row_heights [lindex [$inst getLocation] 1]]} {
    incr off_rows
  }
}
if {$off_rows > 0 && $routed} {
  fail "$off_rows cells of the routed layout stand off the rows, so its halos and keep-outs cannot be judged"
  set keepouts {}
} elseif {$off_rows > 0} {
  puts "skipped: halos and keep-outs, because $off_rows cells stand off the rows (not legalized yet)"
  set keepouts {}
}
proc cells_inside {insts x0 y0 x1 y1} {
  set inside 0
  set example ""
  foreach inst $insts {
    if {![$inst isPlaced]} {
      continue
    }
    lassign [box_um [$inst getBBox]] a0 b0 a1 b1
    set x [expr {($a0 + $a1) / 2}]
    set y [expr {($b0 + $b1) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr inside
      set example [$inst getName]
    }
  }
  return [list $inside $example]
}
# Spare cells are counted apart, so that a spare in a halo is named as one.
# It still fails, because it blocks the macro's pins like any other cell.
foreach keepout $keepouts {
  lassign $keepout what x0 y0 x1 y1
  lassign [cells_inside $cells $x0 $y0 $x1 $y1] inside example
  if {$inside > 0} {
    fail "$inside cells in the $what, such as $example"
  }
  lassign [cells_inside $spare_cells $x0 $y0 $x1 $y1] inside example
  if {$inside > 0} {
    fail "$inside spare cells in the $what, such as $example"
  }
}
if {$off_rows == 0 && [llength $spare_cells] > 0} {
  pass_if_clean $before "no cells in [llength $keepouts] halos and keep-outs,\
    the [llength $spare_cells] spare cells counted apart"
} elseif {$off_rows == 0} {
  pass_if_clean $before "no cells in [llength $keepouts] halos and keep-outs"
}

# Pins: planned edge, then bit order along it from its west or south end
proc edge_of {bterm} {
  global die_left die_right die_bottom die_top
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      if {[near $x0 $die_left 0.001]} {return [list west [expr {($y0 + $y1) / 2}] [[$box getTechLayer] getName]]}
      if {[near $x1 $die_right 0.001]} {return [list east [expr {($y0 + $y1) / 2}] [[$box getTechLayer] getName]]}
      if {[near $y0 $die_bottom 0.001]} {return [list south [expr {($x0 + $x1) / 2}] [[$box getTechLayer] getName]]}
      if {[near $y1 $die_top 0.001]} {return [list north [expr {($x0 + $x1) / 2}] [[$box getTechLayer] getName]]}
    }
  }
  return {}
}
set plan {
  north {fetch_*}
  south {rename_*}
  east {finish_* flush_* commit_*}
  west {clk ring_clk rst_n ring_rst_n ring_* scan_*}
}
set layers {north {M5 M7} south {M5 M7} east {M4 M6} west {M4 M6}}
set misplaced 0
array set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set planned ""
  foreach {edge patterns} $plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $edge
        break
      }
    }
    if {$planned ne ""} {
      break
    }
  }
  set placed [edge_of $bterm]
  if {$planned eq ""} {
    fail "port $name has no planned edge"
    incr misplaced
  } elseif {$placed eq ""} {
    fail "port $name is not placed on the die edge"
    incr misplaced
  } elseif {[lindex $placed 0] ne $planned} {
    fail "port $name is on the [lindex $placed 0] edge, planned $planned"
    incr misplaced
  } elseif {[lindex $placed 2] ni [dict get $layers $planned]} {
    fail "port $name is on [lindex $placed 2], not on [dict get $layers $planned]"
    incr misplaced
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit] && $placed ne ""} {
    lappend buses($bus) [list $bit [lindex $placed 1]]
  }
}
foreach bus [array names buses] {
  set previous ""
  foreach entry [lsort -integer -index 0 $buses($bus)] {
    lassign $entry bit position
    if {$previous ne "" && $position <= $previous} {
      fail "$bus\[$bit\] is out of bit order along its edge"
      incr misplaced
      break
    }
    set previous $position
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] ports on their planned edges and layers, buses in bit order"
}

# Supply pins: VDD and VSS on M7 at both side edges, nowhere else
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set sides {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [box_um $box] x0 - x1
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M7"} {
          fail "$net_name has a pin on $layer"
        } elseif {$x1 < $core_left} {
          lappend sides west
        } elseif {$x0 > $core_right} {
          lappend sides east
        } else {
          fail "$net_name has a pin inside the core at x = $x0 um"
        }
      }
    }
  }
  if {[lsort $sides] eq {east west}} {
    pass "$net_name pins on the east and west M7 edge straps"
  } else {
    fail "$net_name has supply pins on '$sides', planned one east and one west"
  }
}

# Routing layers: M1 to M7
set before $failures
foreach name {M8 M9} {
  if {[$tech findLayer $name] ne "NULL"} {
    fail "the technology still has $name"
  }
}
set top [setting MAX_ROUTING_LAYER]
if {$top ne "" && $top ne "M7"} {
  fail "MAX_ROUTING_LAYER is $top, planned M7"
}
set bottom [setting MIN_ROUTING_LAYER]
if {$bottom ne "" && $bottom ni {M1 M2}} {
  fail "MIN_ROUTING_LAYER is $bottom"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        fail "[$net getName] has a supply wire on [$layer getName]"
        break
      }
    }
  }
}
pass_if_clean $before "routing layers M1 to M7"

# Scan chains, traced from each scan_in through SI and QN to its scan_out
set synchronizer {(^|[./])u_(rst_[a-z_]+|[a-z_]+_sync)[./]}

proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [lsearch -exact $seen $current] >= 0} {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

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

set before $failures
set chained 0
set chain_report {}
set in_chain [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set planned_clock [expr {$chain < 15 ? "clk" : "ring_clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set ended 0
  set last ""
  while {$length <= 600} {
    set loads [loads_through_buffers $net]
    if {[llength $loads] != 1} {
      fail "chain $chain splits or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match "*dbBTerm*" $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$load getName]"
      }
      set ended 1
      break
    }
    set flop [$load getInst]
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {$root ne $planned_clock} {
      fail "chain $chain holds [$flop getName] on '$root', planned $planned_clock"
      break
    }
    incr length
    dict set in_chain [$flop getName] $chain
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  set chained [expr {$chained + $length}]
  lappend chain_report $length
  if {$ended && ($length == 0 || $length >= 500)} {
    fail "chain $chain has $length flops, planned 1 to 499"
  }
  if {$last ne "" && [regexp $synchronizer [$last getName]]} {
    fail "chain $chain ends on the synchronizer flop [$last getName]"
  }
}
# Registers outside the chains: the spare map's are set apart, every other
# one fails, and a spare flop found in a chain fails too
set scan_flops 0
set unchained 0
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $in_chain $name]} {
      incr unchained
      set message "$name ($master) is a scan flop outside every chain"
      if {[string match spare_* $name]} {
        append message " and not in the spare map"
      }
      if {$unchained <= 10} {
        fail $message
      }
    }
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![regexp $synchronizer $name]} {
    fail "$name ($master) is a register outside every chain"
  }
}
if {$unchained > 10} {
  fail "and [expr {$unchained - 10}] more scan flops outside every chain"
}
set spare_registers 0
foreach inst $spare_cells {
  set name [$inst getName]
  if {[regexp {^(SDFH|DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    incr spare_registers
  }
  if {[dict exists $in_chain $name]} {
    fail "the spare $name stands in chain [dict get $in_chain $name]"
  }
}
if {$chained != $scan_flops} {
  fail "the chains hold $chained of $scan_flops scan flops"
}
set message "16 chains of $chain_report flops hold all $scan_flops scan flops"
if {[dict size $spares] > 0} {
  append message ", $spare_registers spare flops and [expr {[llength $spare_cells] - $spare_registers}]\
    other spare cells of the spare map set apart"
}
pass_if_clean $before $message

# scan_en reaches the flops through buffers, never straight from the port
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
  fail "scan_en drives no net"
} else {
  set direct 0
  foreach iterm [[$scan_en getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr direct
    }
  }
  if {$direct > 0} {
    fail "scan_en drives $direct SE pins without a buffer"
  } else {
    pass "scan_en reaches the SE pins through buffers"
  }
}

finish
