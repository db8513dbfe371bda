# Reads a hand-off constraint file in plain OpenSTA, on the hand-off netlist
# and parasitics of its corner, and prints the worst slack of each side
#
# Environment: LIBS, NETLIST, SPEF_FILE, SDC_FILE

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design banting_disp
read_spef $::env(SPEF_FILE)

puts "== constraints begin"
read_sdc $::env(SDC_FILE)
puts "== constraints end"

puts "== timing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_setup -verbose
puts "PASS: [file tail $::env(SDC_FILE)] read"
