# Single-store ECO, step 1: the edits on release 1.3's final database. No
# cell moves and no wire is touched here; the nets whose pins changed are
# listed and must be the patch's own list.
#
# Environment: ECO_IN, ECO_EDITS, CHANGED_NETS, DEF_OUT, ODB_OUT, NETS_OUT

read_db $::env(ECO_IN)
set block [ord::get_db_block]

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list "port/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc places {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
  return $result
}

set before [net_pins]
set placed [places]

source $::env(ECO_EDITS)

# Nets that gained, lost or changed a pin
set after [net_pins]
set changed {}
dict for {name list} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $list} {
    lappend changed $name
  }
}
dict for {name list} $before {
  if {![dict exists $after $name]} {
    error "eco: net $name was removed"
  }
}
if {[places] ne $placed} {
  error "eco: a cell was added, removed, moved or resized by the edits"
}
set file [open $::env(CHANGED_NETS)]
set planned [lsort [split [string trim [read $file]] "\n"]]
close $file
set changed [lsort $changed]
if {$changed ne $planned} {
  set extra [lmap name $changed {expr {$name in $planned ? [continue] : $name}}]
  set missing [lmap name $planned {expr {$name in $changed ? [continue] : $name}}]
  error "eco: changed nets differ from the patch's list: not planned {$extra}, planned but unchanged {$missing}"
}
puts "eco: [llength $changed] nets changed, as the patch lists"

set file [open $::env(NETS_OUT) w]
puts $file [join $changed "\n"]
close $file
write_def $::env(DEF_OUT)
write_db $::env(ODB_OUT)
