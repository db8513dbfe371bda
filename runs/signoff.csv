name,figure,value
banting_disp,bench_latency_cycles,6
banting_disp,bench_measure_end_ns,4809
banting_disp,bench_measure_start_ns,365
banting_disp,bench_ops_per_kcycle,5000
banting_disp,cell_area_um2,5066.61
banting_disp,core_area_um2,19919.2
banting_disp,die_area_um2,21190.6
banting_disp,die_aspect,1.57209
banting_disp,excepted_endpoints,1232
banting_disp,exceptions,8
banting_disp,hold_slack_ns,0.007246
banting_disp,max_delays_ns,11.111
banting_disp,period_ns,1.111
banting_disp,power_mw,50.7249
banting_disp,setup_slack_ns,0.033857
banting_disp,synth_cells,28954
banting_disp,timed_endpoints,26702
banting_disp,wire_length_um,350372
banting_disp_1ghz,bench_latency_cycles,6
banting_disp_1ghz,bench_measure_end_ns,4332
banting_disp_1ghz,bench_measure_start_ns,332
banting_disp_1ghz,bench_ops_per_kcycle,5000
banting_disp_1ghz,cell_area_um2,5319.8
banting_disp_1ghz,core_area_um2,19919.2
banting_disp_1ghz,die_area_um2,21190.6
banting_disp_1ghz,die_aspect,1.57209
banting_disp_1ghz,excepted_endpoints,1236
banting_disp_1ghz,exceptions,8
banting_disp_1ghz,hold_slack_ns,0.009343
banting_disp_1ghz,max_delays_ns,11
banting_disp_1ghz,period_ns,1
banting_disp_1ghz,power_mw,56.6897
banting_disp_1ghz,setup_slack_ns,0.027755
banting_disp_1ghz,synth_cells,29225
banting_disp_1ghz,timed_endpoints,26710
banting_disp_1ghz,wire_length_um,355612
banting_disp_1ghz_early_report,bench_latency_cycles,6
banting_disp_1ghz_early_report,bench_measure_end_ns,4332
banting_disp_1ghz_early_report,bench_measure_start_ns,332
banting_disp_1ghz_early_report,bench_ops_per_kcycle,5000
banting_disp_1ghz_early_report,cell_area_um2,5333.29
banting_disp_1ghz_early_report,core_area_um2,19919.2
banting_disp_1ghz_early_report,die_area_um2,21190.6
banting_disp_1ghz_early_report,die_aspect,1.57209
banting_disp_1ghz_early_report,excepted_endpoints,1236
banting_disp_1ghz_early_report,exceptions,8
banting_disp_1ghz_early_report,hold_slack_ns,0.009343
banting_disp_1ghz_early_report,max_delays_ns,11
banting_disp_1ghz_early_report,period_ns,1
banting_disp_1ghz_early_report,power_mw,56.7346
banting_disp_1ghz_early_report,setup_slack_ns,0.027711
banting_disp_1ghz_early_report,synth_cells,29404
banting_disp_1ghz_early_report,timed_endpoints,26710
banting_disp_1ghz_early_report,wire_length_um,356386
banting_disp_compact,bench_latency_cycles,6
banting_disp_compact,bench_measure_end_ns,4809
banting_disp_compact,bench_measure_start_ns,365
banting_disp_compact,bench_ops_per_kcycle,5000
banting_disp_compact,cell_area_um2,5066.96
banting_disp_compact,core_area_um2,15935.6
banting_disp_compact,die_area_um2,17075
banting_disp_compact,die_aspect,1.57202
banting_disp_compact,excepted_endpoints,1234
banting_disp_compact,exceptions,8
banting_disp_compact,hold_slack_ns,0.00641
banting_disp_compact,max_delays_ns,11.111
banting_disp_compact,period_ns,1.111
banting_disp_compact,power_mw,50.7855
banting_disp_compact,setup_slack_ns,0.032955
banting_disp_compact,synth_cells,29218
banting_disp_compact,timed_endpoints,26706
banting_disp_compact,wire_length_um,343073
banting_disp_early_report,bench_latency_cycles,6
banting_disp_early_report,bench_measure_end_ns,4809
banting_disp_early_report,bench_measure_start_ns,365
banting_disp_early_report,bench_ops_per_kcycle,5000
banting_disp_early_report,cell_area_um2,5266.7
banting_disp_early_report,core_area_um2,19919.2
banting_disp_early_report,die_area_um2,21190.6
banting_disp_early_report,die_aspect,1.57209
banting_disp_early_report,excepted_endpoints,1236
banting_disp_early_report,exceptions,8
banting_disp_early_report,hold_slack_ns,0.007268
banting_disp_early_report,max_delays_ns,11.111
banting_disp_early_report,period_ns,1.111
banting_disp_early_report,power_mw,51.0088
banting_disp_early_report,setup_slack_ns,0.040853
banting_disp_early_report,synth_cells,29147
banting_disp_early_report,timed_endpoints,26710
banting_disp_early_report,wire_length_um,349606
banting_disp_serialize,bench_latency_cycles,6
banting_disp_serialize,bench_measure_end_ns,4809
banting_disp_serialize,bench_measure_start_ns,365
banting_disp_serialize,bench_ops_per_kcycle,5000
banting_disp_serialize,cell_area_um2,5074.9
banting_disp_serialize,core_area_um2,19919.2
banting_disp_serialize,die_area_um2,21190.6
banting_disp_serialize,die_aspect,1.57209
banting_disp_serialize,excepted_endpoints,1234
banting_disp_serialize,exceptions,8
banting_disp_serialize,hold_slack_ns,0.007299
banting_disp_serialize,max_delays_ns,11.111
banting_disp_serialize,period_ns,1.111
banting_disp_serialize,power_mw,50.7278
banting_disp_serialize,setup_slack_ns,0.015528
banting_disp_serialize,synth_cells,29218
banting_disp_serialize,timed_endpoints,26706
banting_disp_serialize,wire_length_um,350917
banting_disp_single_store,bench_latency_cycles,6
banting_disp_single_store,bench_measure_end_ns,4809
banting_disp_single_store,bench_measure_start_ns,365
banting_disp_single_store,bench_ops_per_kcycle,5000
banting_disp_single_store,cell_area_um2,5253.22
banting_disp_single_store,core_area_um2,19919.2
banting_disp_single_store,die_area_um2,21190.6
banting_disp_single_store,die_aspect,1.57209
banting_disp_single_store,excepted_endpoints,1236
banting_disp_single_store,exceptions,8
banting_disp_single_store,hold_slack_ns,0.007268
banting_disp_single_store,max_delays_ns,11.111
banting_disp_single_store,period_ns,1.111
banting_disp_single_store,power_mw,50.9683
banting_disp_single_store,setup_slack_ns,0.041272
banting_disp_single_store,synth_cells,28987
banting_disp_single_store,timed_endpoints,26710
banting_disp_single_store,wire_length_um,348715
banting_disp_spares,bench_latency_cycles,6
banting_disp_spares,bench_measure_end_ns,4809
banting_disp_spares,bench_measure_start_ns,365
banting_disp_spares,bench_ops_per_kcycle,5000
banting_disp_spares,cell_area_um2,5253.22
banting_disp_spares,core_area_um2,19919.2
banting_disp_spares,die_area_um2,21190.6
banting_disp_spares,die_aspect,1.57209
banting_disp_spares,excepted_endpoints,1234
banting_disp_spares,exceptions,8
banting_disp_spares,hold_slack_ns,0.007268
banting_disp_spares,max_delays_ns,11.111
banting_disp_spares,period_ns,1.111
banting_disp_spares,power_mw,50.9605
banting_disp_spares,setup_slack_ns,0.042186
banting_disp_spares,synth_cells,29218
banting_disp_spares,timed_endpoints,26706
banting_disp_spares,wire_length_um,348067
