name,figure,value
peel_cfo,bench_candidate_cycles,550.48
peel_cfo,bench_run_end_ns,152233
peel_cfo,bench_run_start_ns,18054.5
peel_cfo,cell_area_um2,8377.36
peel_cfo,core_area_um2,23830
peel_cfo,die_area_um2,25219.4
peel_cfo,excepted_endpoints,1012
peel_cfo,exceptions,10
peel_cfo,hold_slack_ns,0.005326
peel_cfo,max_delays_ns,10.9042
peel_cfo,period_ns,0.9042
peel_cfo,power_mw,70.8253
peel_cfo,setup_slack_ns,0.063777
peel_cfo,synth_cells,54284
peel_cfo,timed_endpoints,51121
peel_cfo,wire_length_um,233352
