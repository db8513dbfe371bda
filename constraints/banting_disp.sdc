# Clocks, environment and port budgets shared by every mode (ps, fF)
# The mode files set core_period, ring_period and the functional budgets,
# and are read from the project's root.

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drive and load. The hand-off timing model leaves the drive out, because it
# would count the driving cell into every arc.
if {![info exists timing_model_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have only a typical view, so their delays get twice the derate.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set core_share [expr {0.4 * $core_period}]
set ring_share [expr {0.4 * $ring_period}]

# Fetch, north edge
set fetch_in [get_ports {fetch_valid fetch_addr* fetch_slot_valid* fetch_instr* fetch_predecode*}]
set_input_delay {*}$core_clock -max $fetch_budget $fetch_in
set_input_delay {*}$core_clock -min 0 $fetch_in
set_output_delay {*}$core_clock -max $fetch_budget [get_ports fetch_ready]
set_output_delay {*}$core_clock -min 0 [get_ports fetch_ready]

# Rename, south edge
set rename_out [get_ports {rename_valid rename_tag* rename_slot_valid* rename_op*}]
set_output_delay {*}$core_clock -max $rename_budget $rename_out
set_output_delay {*}$core_clock -min 0 $rename_out
set_input_delay {*}$core_clock -max $rename_budget [get_ports rename_credit]
set_input_delay {*}$core_clock -min 0 [get_ports rename_credit]

# Finish, flush and commit, east edge
set back_end_in [get_ports {finish_valid* finish_tag* finish_slot* flush_valid flush_tag*}]
set_input_delay {*}$core_clock -max $finish_budget $back_end_in
set_input_delay {*}$core_clock -min 0 $back_end_in
set commit_out [get_ports {commit_valid commit_tag* commit_record*}]
set_output_delay {*}$core_clock -max $commit_budget $commit_out
set_output_delay {*}$core_clock -min 0 $commit_out

# Ring, west edge
set ring_in [get_ports {ring_in_valid ring_in_data* ring_station_id*}]
set_input_delay {*}$ring_clock -max $ring_share $ring_in
set_input_delay {*}$ring_clock -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -max $ring_share $ring_out
set_output_delay {*}$ring_clock -min 0 $ring_out

# Scan, west edge (chains 0 to 14 on clk, chain 15 on ring_clk)
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max $core_share $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $core_share $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max $ring_share [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max $ring_share [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# scan_en and scan_mode are timed from clk, and into the ring domain as a crossing
set test_in [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max $core_share $test_in
set_input_delay {*}$core_clock -min 0 $test_in

# Resets, west edge, timed from clk
set resets [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core_clock -max $core_share $resets
set_input_delay {*}$core_clock -min 0 $resets

# Clock domain crossing
# The ring station hands requests and acknowledges over as levels through
# two-flop synchronizers, and the held command and response data are sampled
# only after the synchronized level has changed, two or more receiving
# cycles later. Each crossing path is bounded to one core period instead.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
# Hold across the crossing is met by the synchronizers, not by timing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and ring_rst_n reach only the clear pins of the reset synchronizers,
# whose plain flops then drive every synchronous reset (in scan mode the pins go
# straight to the flops). The path is bounded to one core period so that the
# release reaches every flop in time in either mode.
set_max_delay -ignore_clock_latency -from $resets $core_period
# Removal at the synchronizers is left to their two stages.
set_false_path -hold -from $resets
