name,figure,value
banting_disp,bench_latency_cycles,6
banting_disp,bench_measure_end_ns,4809
banting_disp,bench_measure_start_ns,365
banting_disp,bench_ops_per_kcycle,5000
banting_disp,cell_area_um2,4992.19
banting_disp,core_area_um2,21543.9
banting_disp,die_area_um2,24144.5
banting_disp,excepted_endpoints,1232
banting_disp,exceptions,8
banting_disp,hold_slack_ns,0.004999
banting_disp,max_delays_ns,11.111
banting_disp,period_ns,1.111
banting_disp,power_mw,50.3508
banting_disp,setup_slack_ns,0.0254
banting_disp,synth_cells,28954
banting_disp,timed_endpoints,26702
banting_disp,wire_length_um,344865
