# A load on fetch_ready_q, a port the block does not have, at the end of the shift fast file
$a\
set_load -pin_load 10.0000 [get_ports {fetch_ready_q}]
