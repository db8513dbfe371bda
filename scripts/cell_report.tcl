#!/usr/bin/env tclsh
# Cells of a gate netlist by kind and by threshold voltage
#
# Usage: tclsh scripts/cell_report.tcl NETLIST.v
# Fails when SLVT cells are more than 25% of the standard cells, the
# specification's limit.

if {[llength $argv] != 1} {
    puts stderr "usage: cell_report.tcl NETLIST.v"
    exit 2
}
set netlist [lindex $argv 0]

set slvt_limit 0.25
set keywords {module endmodule input output inout wire reg assign supply0 supply1}
set kinds {flops clock_gates logic buffers ties macros physical}
foreach kind $kinds {
    set count($kind) 0
}
foreach vt {L SL R} {
    set threshold($vt) 0
}

proc kind_of {master} {
    switch -glob -- $master {
        DFF* - SDF* - DHL* - DLL* - ASYNC_DFF* { return flops }
        ICG* { return clock_gates }
        BUF* - HB* { return buffers }
        TIEHI* - TIELO* { return ties }
        fake* { return macros }
        TAPCELL* - FILLER* - DECAP* { return physical }
        default { return logic }
    }
}

set channel [open $netlist r]
set unknown 0
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
        continue
    }
    if {$master in $keywords} {
        continue
    }
    set kind [kind_of $master]
    incr count($kind)
    if {$kind in {macros physical}} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
        incr threshold($vt)
    } else {
        incr unknown
        puts "no threshold voltage in the name of $master"
    }
}
close $channel

set standard 0
foreach kind {flops clock_gates logic buffers ties} {
    incr standard $count($kind)
}
if {$standard == 0 || $unknown} {
    puts "FAIL: $netlist: $standard standard cells read, $unknown of unknown kind"
    exit 1
}

puts "Cells of $netlist"
puts [format "  %-12s %8s" kind cells]
foreach kind $kinds {
    puts [format "  %-12s %8d" $kind $count($kind)]
}
puts [format "  %-12s %8d" standard $standard]
puts [format "Threshold voltage: LVT %d, SLVT %d, RVT %d" $threshold(L) $threshold(SL) $threshold(R)]

set share [expr {double($threshold(SL)) / $standard}]
set verdict [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "%s: SLVT share %.1f%% of standard cells (limit %.0f%%)" $verdict \
    [expr {100 * $share}] [expr {100 * $slvt_limit}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
