# Reset paths of a netlist in functional mode: the reset pins may reach only
# the clear and set pins of flops, and each flop with a driven clear or set pin
# may drive exactly one data pin, the D pin of another flop. A wider fanout lets
# an asynchronous edge reach some registers in one cycle and others in the next.
#
# Environment: NETLIST, SDC_FILE (functional constraints), LIBS

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design banting_disp
read_sdc $::env(SDC_FILE)

set reset_ports {rst_n ring_rst_n}
set clear_pins {RESETN SETN}
set misses 0

proc miss {text} {
    global misses
    incr misses
    puts "MISS $text"
}

# Every data pin reached from a start point, one path per endpoint. A path
# that ends on a gate's input is stopped by the case analysis on scan_mode and
# is only counted.
proc endpoints_from {from} {
    set pins {}
    set blocked 0
    foreach path [find_timing_paths -from $from -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[get_ports -quiet $name] eq "" && [get_pins -quiet [file dirname $name]/CLK] eq ""} {
            incr blocked
            continue
        }
        lappend pins $name
    }
    return [list [lsort -unique $pins] $blocked]
}

proc pin_name {pin} {
    return [lindex [split $pin /] end]
}

# reset pins
foreach port $reset_ports {
    lassign [endpoints_from [get_ports $port]] reached blocked
    if {[llength $reached] == 0} {
        miss "$port reaches no register"
    }
    foreach pin $reached {
        if {[pin_name $pin] ni $clear_pins} {
            miss "$port reaches $pin"
        }
    }
    puts "reset pin $port: [llength $reached] clear or set pins, $blocked paths stopped by case analysis"
}

# flops with a driven clear or set pin
set sources {}
foreach inst [get_cells *] {
    foreach name $clear_pins {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set driven_by_port [get_ports -quiet -of_objects $net]
        if {$driven_by_port ne "" || ($driver ne "" && ![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]])} {
            lappend sources $inst
            break
        }
    }
}
if {[llength $sources] == 0} {
    miss "no flop with a driven clear or set pin"
}

foreach inst $sources {
    set name [get_full_name $inst]
    lassign [endpoints_from [get_pins $name/CLK]] reached blocked
    if {[llength $reached] != 1} {
        miss "$name drives [llength $reached] data pins, for example [lrange $reached 0 4]"
        continue
    }
    set pin [lindex $reached 0]
    set target [file dirname $pin]
    if {[pin_name $pin] ne "D" || [llength [get_pins -quiet $target/CLK]] == 0} {
        miss "$name drives $pin, which is not the D pin of a flop"
        continue
    }
    puts "clear flop $name: only $pin"
}

puts "== reset paths: [llength $sources] flops with a clear, $misses misses"
if {$misses > 0} {
    puts "FAIL: reset paths"
    exit 1
}
puts "PASS: reset paths"
