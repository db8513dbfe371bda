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
outline_r1,6_final,6_final (sign-off timing),26.0,0.0,4.6,25,0,,trial after 50e0ff1 (not committed),outline_closure.rst
outline_r2,5_route,,,,,8,0,,trial after 50e0ff1 (not committed),outline_closure.rst
outline_r3,5_route,,,,,8,0,,trial after 50e0ff1 (not committed),outline_closure.rst
outline_r4,5_route,,,,,22,0,,trial after 50e0ff1 (not committed),outline_closure.rst
outline_r5,3_5_place_dp (failed),,,,,,,,trial after 50e0ff1 (not committed),outline_closure.rst
outline_r6,5_route,,,,,1,0,,trial after 50e0ff1 (not committed),outline_closure.rst
outline_r7,5_route,,,,,1,0,,trial after 50e0ff1 (not committed),outline_closure.rst
outline_r8,5_route,,,,,3,0,,trial after 50e0ff1 (not committed),outline_closure.rst
outline_r9,6_final,6_final (sign-off timing),27.6,0.0,7.5,3,0,5059.3,bbb9b06,outline_closure.rst
outline_r10,5_route,,,,,134,0,,trial after 935fe3a (not committed),outline_closure.rst
outline_r11,5_route,,,,,19,0,,trial after 935fe3a (not committed),outline_closure.rst
outline_r12,6_final,6_final (sign-off timing),33.9,0.0,7.2,4,0,5066.6,583a183,outline_closure.rst
outline_r13,5_route,,,,,25,0,,trial after 930d609 (not committed),outline_closure.rst
outline_r15,6_final,,,,,17,0,,trial after 930d609 (not committed),outline_closure.rst
outline_r14,6_final,6_final (sign-off),33.9,0.0,7.2,4,0,5066.6,583a183 flow with the ECO stage of 34f2004,outline_closure.rst
release_1_0_1,6_final,6_final (sign-off),33.9,0.0,7.2,4,0,5066.6,7356a76,release_1_0_1.rst
eco_serialize,6_final,6_final (sign-off),15.5,0.0,7.3,,0,5074.9,e59496b (ECO on the layout of 7356a76),eco_serialize.rst
compact_t1,5_1_grt,4_1_cts (repair estimate),19.5,0.0,5.8,287,0,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t2,5_1_grt,4_1_cts (repair estimate),22.2,0.0,5.3,1494,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t3,5_1_grt,4_1_cts (repair estimate),23.4,0.0,5.4,815,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t4,5_1_grt,4_1_cts (repair estimate),24.0,0.0,5.1,789,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t6,5_1_grt,4_1_cts (repair estimate),30.8,0.0,5.7,336,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t5,5_1_grt,4_1_cts (repair estimate),-4.6,-4.6,5.0,281,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t7,5_1_grt,4_1_cts (repair estimate),21.8,0.0,6.2,176,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t8,5_1_grt,4_1_cts (repair estimate),21.2,0.0,5.6,296,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t10,5_1_grt,4_1_cts (repair estimate),22.0,0.0,5.1,319,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t11,5_1_grt,4_1_cts (repair estimate),20.8,0.0,5.1,503,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t12,5_1_grt,4_1_cts (repair estimate),19.6,0.0,5.4,133,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t13,5_1_grt,4_1_cts (repair estimate),32.2,0.0,5.1,168,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t14,5_1_grt,4_1_cts (repair estimate),21.9,0.0,6.3,66,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t16,5_1_grt,4_1_cts (repair estimate),21.9,0.0,6.3,66,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t17,5_1_grt,4_1_cts (repair estimate),20.9,0.0,5.9,56,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
compact_t18,5_1_grt,4_1_cts (repair estimate),10.3,0.0,5.1,72,,,flow/compact between 36e6610 and 5db7a07 with the trial's settings,compact.rst
release_1_2_compact,6_final,6_final (sign-off),33.0,0.0,6.4,56,0,5067.0,62c87fb,compact.rst
release_1_2_record_1_0_1,6_final,6_final (sign-off),33.9,0.0,7.2,4,0,5066.6,62c87fb (layout of 7356a76),compact.rst
release_1_2_record_1_1,6_final,6_final (sign-off),15.5,0.0,7.3,,0,5074.9,62c87fb (ECO of e59496b),compact.rst
spares_s1,6_final,5_route (ECO stage),29.0,0.0,6.7,20,0,,eada25d,spares.rst
spares_s2,6_final,5_route (ECO stage),17.0,0.0,7.3,25,0,,eada25d with the trial's settings,spares.rst
spares_s3,6_final,5_route (ECO stage),19.8,0.0,5.3,26,0,,6042750,spares.rst
spares_s4,6_final,5_route (ECO stage),32.4,0.0,8.3,18,0,,6042750 with the trial's settings,spares.rst
spares_s5,6_final,5_route (ECO stage),39.3,0.0,7.3,11,0,,ea3ae77,spares.rst
spares_s6,6_final,5_route (ECO stage),37.0,0.0,7.9,19,0,,ea3ae77 with the trial's settings,spares.rst
release_1_3_spares,6_final,6_final (sign-off),42.2,0.0,7.3,11,0,5253.2,6707575,spares.rst
single_store_d1,dry run,6_final with the edits (estimate),,,15.0,,,,patch.py before 120d4b9 (NOR2 cuts with the synthesized count),single_store.rst
single_store_d2,dry run,6_final with the edits (estimate),-59.1,,15.0,,,,patch.py before 120d4b9 (terms from the store flags),single_store.rst
single_store_d3,dry run,6_final with the edits (estimate),-25.6,,15.0,,,,patch.py before 120d4b9 (AOI21 cuts with the store flag),single_store.rst
single_store_d4,dry run,6_final with the edits (estimate),-9.4,,15.0,,,,patch.py before 120d4b9 (a NAND2 cut for candidate 5),single_store.rst
single_store_d5,dry run,6_final with the edits (estimate),0.2,,15.0,,,,patch.py before 120d4b9 (trunk cluster and 6 um SLVT reach),single_store.rst
single_store_d6,dry run,6_final with the edits (estimate),12.4,,15.0,,,,120d4b9,single_store.rst
single_store_d7,dry run,6_final with the edits (estimate),37.9,,15.0,,,,df08ed5,single_store.rst
single_store_l1,6_final,6_final (sign-off frozen and equivalence only),,,,,,,120d4b9,single_store.rst
single_store_l2,6_final,6_final (sign-off slack),41.3,0.0,7.3,,0,,df08ed5,single_store.rst
release_1_3_1_single_store,6_final,6_final (sign-off),41.3,0.0,7.3,0 on the changed nets,0,5253.2,3af8311,single_store.rst
grade_t0,4_cts,4_cts (placement estimate),-31.3,,,,,4805,2cbe711,grade.rst
grade_t1,4_cts,4_cts (placement estimate),-16.7,,,,,4768,2a68f75,grade.rst
grade_t2,4_cts,4_cts (placement estimate),-77.7,,,,,,2a68f75 with trial 2's patch (not committed),grade.rst
grade_t3,5_route,4_cts (placement estimate),-14.5,,,20,0,,c9f4f2a with the uniform 1.92 um M6 grid (not committed),grade.rst
grade_t4,6_final,6_final (sign-off slack),10.0,,10.0,12,0,,95032bc,grade.rst
grade_t5,6_final,6_final (sign-off),2.4,0.0,9.1,19,0,5281.5,5ece46e,grade.rst
grade_t6,6_final,6_final (sign-off slack),27.8,0.0,9.3,9,0,,349c470,grade.rst
release_1_4_grade,6_final,6_final (sign-off),27.8,0.0,9.3,9,0,5319.8,9a8332d,grade.rst
early_report_spare_a,dry run,6_final of release 1.3.1 with the edits (estimate),-143.5,,15.0,,,,patch.py before b5e2686 (spares; one buffer a write tag bit),early_report.rst
early_report_spare_b,dry run,6_final of release 1.3.1 with the edits (estimate),-305.8,,15.0,,,,patch.py before b5e2686 (spares; compares grouped by bit),early_report.rst
grade_early_report_spare_a,dry run,6_final of release 1.4 with the edits (estimate),-451.6,,25.1,,,,patch.py before b5e2686 (spares; one buffer a write tag bit),early_report.rst
grade_early_report_spare_b,dry run,6_final of release 1.4 with the edits (estimate),-214.9,,25.1,,,,patch.py before b5e2686 (spares; compares grouped by bit),early_report.rst
early_report,6_final,6_final (sign-off timing),40.9,0.0,7.3,,0,,d4661e5,early_report.rst
grade_early_report,6_final,6_final (sign-off timing),27.7,0.0,9.3,,0,,d4661e5,early_report.rst
