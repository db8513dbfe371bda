# Standard-cell power in idle against full load, on the routed layout at the typical corner
#
# Environment: ODB_FILE, SPEF_FILE, SDC_FILE, LIBS (typical Liberty), FULL_SAIF and
# IDLE_SAIF (net activity of each window), SAIF_SCOPE (the block's instance in them),
# SPARE_MAP (the spare map, or empty)

set idle_limit_pct 15.0
set annotated_min_pct 95.0

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk] period]

# Spare cells
# Their power stays in every figure, since a spare flop on a running clock
# still draws clock power, and it is also given apart.
source [file join [file dirname [info script]] spare_map.tcl]
set spare_cells {}
set spare_flop_names {}
set spare_map [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : ""}]
if {$spare_map ne ""} {
    dict for {name entry} [read_spare_map $spare_map] {
        set cell [get_cells -quiet $name]
        if {$cell eq ""} {
            error "idle power: the spare map lists $name, which the layout lacks"
        }
        lappend spare_cells $cell
        if {[lindex $entry 1] eq "flop"} {
            lappend spare_flop_names $name
        }
    }
}

# Every driver pin that a net's activity can land on
set drivers {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    # An output left unconnected (an adder's unused sum) has no net to name.
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![catch {get_full_name $net} name]} {
        dict lappend drivers $name $pin
    }
}
set input_ports {}
foreach port [all_inputs -no_clocks] {
    dict set input_ports [get_full_name $port] $port
}

# The simulator writes activity per net, so each net's toggles and duty go
# to its driver pin or input port, and the loads take them from there.
proc annotate {file scope} {
    global drivers input_ports period
    set channel [open $file r]
    set duration 0
    set path {}
    set stack {}
    set pins {}
    set ports {}
    set nets 0
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(TIMESCALE\s+(\S+)\s*(\S*)\)} $line -> number unit]} {
            if {"$number$unit" ni {1ps 1 ps}} {
                error "idle power: $file has a timescale of $number $unit, not 1 ps"
            }
        } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
        } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
            lappend stack instance
            lappend path [string map {\\ {}} $name]
        } elseif {$line eq "(NET"} {
            lappend stack net
        } elseif {$line eq ")"} {
            if {[lindex $stack end] eq "instance"} {
                set path [lrange $path 0 end-1]
            }
            set stack [lrange $stack 0 end-1]
        } elseif {[lindex $stack end] eq "net" && [join $path /] eq $scope} {
            if {![regexp {^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)\)$} $line \
                    -> name low high unknown toggles]} {
                error "idle power: unread line in $file: $line"
            }
            if {$duration == 0} {
                error "idle power: $file gives no duration before its nets"
            }
            set name [string map {\\ {}} $name]
            set activity [expr {double($toggles) * $period / $duration}]
            set duty [expr {double($high) / $duration}]
            if {[dict exists $input_ports $name]} {
                set targets [list -input_ports [dict get $input_ports $name]]
                lappend ports [dict get $input_ports $name]
            } elseif {[dict exists $drivers $name]} {
                set targets [list -pins [dict get $drivers $name]]
                lappend pins {*}[dict get $drivers $name]
            } else {
                continue
            }
            set_power_activity {*}$targets -activity $activity -duty $duty -clock clk
            incr nets
        }
    }
    close $channel
    if {$nets == 0} {
        error "idle power: no net of scope $scope in $file"
    }
    return [list $duration $pins $ports]
}

# Standard-cell figures from the power report: every group but the macros
proc cell_power {} {
    with_output_to_variable report { report_power -digits 6 }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
            error "idle power: no $group line in the power report"
        }
        set power($group) [list $internal $switching $leakage $total]
    }
    set cells {}
    foreach column {0 1 2 3} {
        lappend cells [expr {([lindex $power(Total) $column] - [lindex $power(Macro) $column]) * 1e3}]
    }
    return [list $cells [expr {[lindex $power(Macro) 3] * 1e3}]]
}

# Power of the spare cells from the report by instance: flops, the other
# cells and the sum, each in mW
proc spare_power {} {
    global spare_cells spare_flop_names
    with_output_to_variable report { report_power -instances $spare_cells -digits 6 }
    set flops 0.0
    set others 0.0
    set read 0
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> - - - total name]
                && [string is double -strict $total]} {
            incr read
            if {$name in $spare_flop_names} {
                set flops [expr {$flops + $total * 1e3}]
            } else {
                set others [expr {$others + $total * 1e3}]
            }
        }
    }
    if {$read != [llength $spare_cells]} {
        error "idle power: the power report lists $read of [llength $spare_cells] spare cells"
    }
    return [list $flops $others [expr {$flops + $others}]]
}

set driver_count [llength [concat {*}[dict values $drivers]]]
puts "== standard-cell power at the typical corner, macros excluded (mW)"
puts [format "%-6s %9s %9s %10s %9s %8s %8s %10s" window time_ns internal switching leakage cells macros annotated]
foreach window {full idle} variable {FULL_SAIF IDLE_SAIF} {
    lassign [annotate $::env($variable) $::env(SAIF_SCOPE)] duration pins ports
    set annotated_pct [expr {100.0 * [llength $pins] / $driver_count}]
    lassign [cell_power] cells macros
    set total($window) [lindex $cells 3]
    if {[llength $spare_cells] > 0} {
        set spares($window) [spare_power]
    }
    set coverage($window) $annotated_pct
    puts [format "%-6s %9.1f %9.3f %10.3f %9.3f %8.3f %8.3f %9.1f%%" $window [expr {$duration / 1000.0}] \
        {*}$cells $macros $annotated_pct]
    unset_power_activity -pins $pins
    if {[llength $ports]} {
        unset_power_activity -input_ports $ports
    }
}

set spare_note ""
if {[llength $spare_cells] > 0} {
    puts "== spare cells of $spare_map, in the cells column above (uW)"
    puts [format "%-6s %9s %9s %9s" window flops others spares]
    foreach window {full idle} {
        puts [format "%-6s %9.3f %9.3f %9.3f" $window {*}[lmap value $spares($window) {expr {$value * 1e3}}]]
    }
    puts "spare cells: [llength $spare_flop_names] flops and\
        [expr {[llength $spare_cells] - [llength $spare_flop_names]}] other cells counted apart"
    set spare_note [format ", spare cells included (%.3f uW idle, %.3f uW at full load)" \
        [expr {[lindex $spares(idle) 2] * 1e3}] [expr {[lindex $spares(full) 2] * 1e3}]]
}

set ratio [expr {100.0 * $total(idle) / $total(full)}]
set failed 0
foreach window {full idle} {
    if {$coverage($window) < $annotated_min_pct} {
        puts [format "FAIL: idle power: the %s window annotates %.1f%% of the driver pins, under %.0f%%" \
            $window $coverage($window) $annotated_min_pct]
        incr failed
    }
}
set verdict [expr {$ratio > $idle_limit_pct ? "FAIL" : "PASS"}]
puts [format "%s: idle power: %.3f mW idle against %.3f mW at full load, %.1f%% (limit %.0f%%)%s" \
    $verdict $total(idle) $total(full) $ratio $idle_limit_pct $spare_note]
if {$failed || $verdict eq "FAIL"} {
    exit 1
}
