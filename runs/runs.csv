run,stage_reached,timed_at,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,record
gp_scan_pins_free,3_3_place_gp,3_3_place_gp,-804.8,-3676484.7,-11.7,,,,2982462 with the flow files not yet committed,gp_scan_enable.rst
gp_scan_pins_bounded,3_3_place_gp,3_3_place_gp,-51.5,-2814.9,-11.8,,,,2982462 with the flow files not yet committed,gp_scan_enable.rst
synth_port_credit,6_final,3_3_place_gp,-65.7,-3337.9,-12.9,,,10211,0b1bac2,synth_port_latency.rst
synth_port_credit,6_final,6_final,6.9,0.0,2.5,7,0,10781,0b1bac2,synth_port_latency.rst
synth_port_exact,6_final,3_3_place_gp,62.7,0.0,-12.6,,,10216,6191395 with the layout hooks of 7ceaddd,synth_port_latency.rst
synth_port_exact,6_final,6_final,22.2,0.0,2.7,11,0,10761,6191395 with the layout hooks of 7ceaddd,synth_port_latency.rst
synth_port_exact_signoff,6_final,6_final (sign-off timing),33.5,0.0,2.3,,,10761,6191395 with the layout hooks of 7ceaddd,synth_port_latency.rst
hold_margin_5,6_final,4_cts,0.4,0.0,5.1,,,10695,15f5ff2 with the layout hooks of 7ceaddd,hold_margin.rst
hold_margin_5,6_final,6_final,27.0,0.0,3.6,6,0,10774,15f5ff2 with the layout hooks of 7ceaddd,hold_margin.rst
hold_margin_5_signoff,6_final,6_final (sign-off timing),38.7,0.0,3.6,,,10774,15f5ff2 with the layout hooks of 7ceaddd,hold_margin.rst
ci_1e9ff17,3_3_place_gp,3_3_place_gp,26.3,0.0,-10.8,,,,1e9ff17,
clock_tree_first_before,6_final,6_final,19.8,0.0,4.5,5,0,10825,2daed8c,clock_tree.rst
clock_tree_first,6_final,6_final,19.2,0.0,4.4,21,0,10779,861ef47,clock_tree.rst
ir_drop_before,6_final,,,,,6,0,,8f32b8a,ir_drop.rst
ir_drop,6_final,6_final (sign-off timing),22.9,0.0,3.1,14,0,10776,46cd37b,ir_drop.rst
clock_tree_before,6_final,6_final,17.3,0.0,4.6,5,0,10833,46cd37b with the clock step hooks of 2daed8c,clock_tree.rst
clock_tree,6_final,6_final,21.8,0.0,5.6,11,0,10773,2d8b524,clock_tree.rst
clock_tree_signoff,6_final,6_final (sign-off timing),26.7,0.0,4.8,,,10773,2d8b524,clock_tree.rst
second_full_pass,6_final,6_final (sign-off),26.7,0.0,4.8,,0,,2d8b524,second_full_pass.rst
review_trial_7bit_tags,6_final,6_final (sign-off timing),1.9,0.0,4.0,,0,,9de101a,review_cases.rst
third_full_pass,6_final,6_final (sign-off),25.4,0.0,5.0,17,0,,9b010d7,review_cases.rst
third_full_pass_recorded,6_final,6_final (sign-off),25.4,0.0,5.0,17,0,,a8e166a,review_cases.rst
