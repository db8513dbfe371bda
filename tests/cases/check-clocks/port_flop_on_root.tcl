# A fetch port flop (u_activity.fetch_flag_q) clocked straight from the clk port, ahead of the clock tree
read_db $::env(IN)
set block [ord::get_db_block]
set flop [$block findInst {u_activity.fetch_flag_q$_DFF_P_}]
set pin [$flop findITerm CLK]
$pin disconnect
$pin connect [$block findNet clk]
write_db $::env(OUT)
