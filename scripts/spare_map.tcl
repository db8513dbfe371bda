# Spare map reader for the layout checks

# Returns a dict of instance name to {master kind region vt x_um y_um}, or
# raises an error on a map that cannot be read whole. Lines starting with #
# are comments.
proc read_spare_map {path} {
  set header {cluster region instance master kind vt x_um y_um branch}
  set kinds {inv buf nand2 nor2 aoi21 oai21 xor2 flop tie}
  if {[catch {open $path} channel]} {
    error "cannot read the spare map '$path'"
  }
  set lines [lsearch -all -inline -not -glob [split [string trimright [read $channel] \n] \n] "#*"]
  close $channel
  if {[split [lindex $lines 0] \t] ne $header} {
    error "$path has no spare map header ([join $header])"
  }

  set spares [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    lassign $fields - region instance master kind vt x y
    if {[llength $fields] != [llength $header] || $kind ni $kinds
        || ![regexp "^spare_c\\d+_${kind}_\\d+\$" $instance]
        || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "$path:$number: unread line '$line'"
    }
    if {[dict exists $spares $instance]} {
      error "$path:$number: $instance is listed twice"
    }
    dict set spares $instance [list $master $kind $region $vt $x $y]
  }
  if {[dict size $spares] == 0} {
    error "$path lists no spare instance"
  }
  return $spares
}
