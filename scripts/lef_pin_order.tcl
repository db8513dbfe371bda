#!/usr/bin/env tclsh
# Puts the abstract's pins in the team's pin order: the top module's port
# order, each bus from bit 0 up, then the supply pins.
#
# Usage: tclsh scripts/lef_pin_order.tcl TOP.sv IN.lef OUT.lef

lassign $argv top_file in_file out_file

# port order
set order {}
set file [open $top_file]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(input|output)\s+logic\s*(\[(\d+):0\])?\s*(\w+)} $line -> dir bus high name]} {
        if {$bus eq ""} {
            lappend order $name
        } else {
            for {set bit 0} {$bit <= $high} {incr bit} {
                lappend order "$name\[$bit\]"
            }
        }
    }
    if {[regexp {^\s*\);} $line]} {
        break
    }
}
close $file
if {[llength $order] == 0} {
    puts stderr "FAIL: no port found in $top_file"
    exit 1
}

# pin blocks
set file [open $in_file]
set lines [split [read $file] \n]
close $file

set head {}
set tail {}
set blocks [dict create]
set pin_names {}
set current ""
set seen_pins 0
foreach line $lines {
    if {$current eq "" && [regexp {^  PIN (\S+)$} $line -> current]} {
        set seen_pins 1
        lappend pin_names $current
        dict set blocks $current [list $line]
        continue
    }
    if {$current ne ""} {
        dict lappend blocks $current $line
        if {$line eq "  END $current"} {
            set current ""
        }
        continue
    }
    if {$seen_pins} {
        lappend tail $line
    } else {
        lappend head $line
    }
}

set missing {}
foreach name $order {
    if {![dict exists $blocks $name]} {
        lappend missing $name
    }
}
set supplies {}
foreach name $pin_names {
    if {$name ni $order} {
        lappend supplies $name
    }
}
if {[llength $missing] > 0} {
    puts stderr "FAIL: [llength $missing] ports have no pin in $in_file, for example [lrange $missing 0 4]"
    exit 1
}
foreach name $supplies {
    if {![regexp {USE (POWER|GROUND)} [join [dict get $blocks $name] \n]]} {
        puts stderr "FAIL: pin $name of $in_file is not a port of the top module"
        exit 1
    }
}

set file [open $out_file w]
puts -nonewline $file [join $head \n]
puts $file ""
foreach name [concat $order $supplies] {
    puts $file [join [dict get $blocks $name] \n]
}
puts -nonewline $file [join $tail \n]
close $file
puts "abstract pins in port order: [llength $order] signal pins, supplies $supplies"
