# The first clk input delay of the func slow file left as a call of the sign-off helper
0,/^set_input_delay [0-9.]* -clock \[get_clocks {clk}\]/ s/^set_input_delay [0-9.]* /set_input_delay [at_mean_arrival clk] /
