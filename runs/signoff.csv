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
peel_cfo-1v0,bench_candidate_cycles,550.48
peel_cfo-1v0,bench_run_end_ns,152233
peel_cfo-1v0,bench_run_start_ns,18054.5
peel_cfo-1v0,cell_area_um2,8475.35
peel_cfo-1v0,core_area_um2,23830
peel_cfo-1v0,die_area_um2,25219.4
peel_cfo-1v0,excepted_endpoints,1012
peel_cfo-1v0,exceptions,10
peel_cfo-1v0,hold_slack_ns,0.008026
peel_cfo-1v0,max_delays_ns,10.9042
peel_cfo-1v0,period_ns,0.9042
peel_cfo-1v0,power_mw,66.5927
peel_cfo-1v0,setup_slack_ns,0.118327
peel_cfo-1v0,synth_cells,54472
peel_cfo-1v0,timed_endpoints,51172
peel_cfo-1v0,wire_length_um,244744
peel_cfo-1v1,bench_candidate_cycles,550.48
peel_cfo-1v1,bench_run_end_ns,137111
peel_cfo-1v1,bench_run_start_ns,16304.5
peel_cfo-1v1,cell_area_um2,8475.35
peel_cfo-1v1,core_area_um2,23830
peel_cfo-1v1,die_area_um2,25219.4
peel_cfo-1v1,excepted_endpoints,1012
peel_cfo-1v1,exceptions,10
peel_cfo-1v1,hold_slack_ns,0.008026
peel_cfo-1v1,max_delays_ns,10.8138
peel_cfo-1v1,period_ns,0.8138
peel_cfo-1v1,power_mw,71.3736
peel_cfo-1v1,setup_slack_ns,0.027927
peel_cfo-1v1,synth_cells,54472
peel_cfo-1v1,timed_endpoints,51172
peel_cfo-1v1,wire_length_um,244744
peel_cfo_eco-1v0,bench_candidate_cycles,550.48
peel_cfo_eco-1v0,bench_run_end_ns,152233
peel_cfo_eco-1v0,bench_run_start_ns,18054.5
peel_cfo_eco-1v0,cell_area_um2,8478.17
peel_cfo_eco-1v0,core_area_um2,23830
peel_cfo_eco-1v0,die_area_um2,25219.4
peel_cfo_eco-1v0,excepted_endpoints,1016
peel_cfo_eco-1v0,exceptions,10
peel_cfo_eco-1v0,hold_slack_ns,0.007906
peel_cfo_eco-1v0,max_delays_ns,10.9042
peel_cfo_eco-1v0,period_ns,0.9042
peel_cfo_eco-1v0,power_mw,66.595
peel_cfo_eco-1v0,setup_slack_ns,0.118183
peel_cfo_eco-1v0,synth_cells,54370
peel_cfo_eco-1v0,timed_endpoints,51192
peel_cfo_eco-1v0,wire_length_um,244937
peel_cfo_eco-1v1,bench_candidate_cycles,550.48
peel_cfo_eco-1v1,bench_run_end_ns,137111
peel_cfo_eco-1v1,bench_run_start_ns,16304.5
peel_cfo_eco-1v1,cell_area_um2,8478.17
peel_cfo_eco-1v1,core_area_um2,23830
peel_cfo_eco-1v1,die_area_um2,25219.4
peel_cfo_eco-1v1,excepted_endpoints,1016
peel_cfo_eco-1v1,exceptions,10
peel_cfo_eco-1v1,hold_slack_ns,0.007906
peel_cfo_eco-1v1,max_delays_ns,10.8138
peel_cfo_eco-1v1,period_ns,0.8138
peel_cfo_eco-1v1,power_mw,71.3761
peel_cfo_eco-1v1,setup_slack_ns,0.027783
peel_cfo_eco-1v1,synth_cells,54370
peel_cfo_eco-1v1,timed_endpoints,51192
peel_cfo_eco-1v1,wire_length_um,244937
peel_cfo_fix-1v0,bench_candidate_cycles,550.48
peel_cfo_fix-1v0,bench_run_end_ns,152233
peel_cfo_fix-1v0,bench_run_start_ns,18054.5
peel_cfo_fix-1v0,cell_area_um2,8687.49
peel_cfo_fix-1v0,core_area_um2,23830
peel_cfo_fix-1v0,die_area_um2,25219.4
peel_cfo_fix-1v0,excepted_endpoints,1016
peel_cfo_fix-1v0,exceptions,10
peel_cfo_fix-1v0,hold_slack_ns,0.008095
peel_cfo_fix-1v0,max_delays_ns,10.9042
peel_cfo_fix-1v0,period_ns,0.9042
peel_cfo_fix-1v0,power_mw,66.7772
peel_cfo_fix-1v0,setup_slack_ns,0.117479
peel_cfo_fix-1v0,synth_cells,54454
peel_cfo_fix-1v0,timed_endpoints,51192
peel_cfo_fix-1v0,wire_length_um,247340
peel_cfo_fix-1v1,bench_candidate_cycles,550.48
peel_cfo_fix-1v1,bench_run_end_ns,137111
peel_cfo_fix-1v1,bench_run_start_ns,16304.5
peel_cfo_fix-1v1,cell_area_um2,8687.49
peel_cfo_fix-1v1,core_area_um2,23830
peel_cfo_fix-1v1,die_area_um2,25219.4
peel_cfo_fix-1v1,excepted_endpoints,1016
peel_cfo_fix-1v1,exceptions,10
peel_cfo_fix-1v1,hold_slack_ns,0.008095
peel_cfo_fix-1v1,max_delays_ns,10.8138
peel_cfo_fix-1v1,period_ns,0.8138
peel_cfo_fix-1v1,power_mw,71.577
peel_cfo_fix-1v1,setup_slack_ns,0.027079
peel_cfo_fix-1v1,synth_cells,54454
peel_cfo_fix-1v1,timed_endpoints,51192
peel_cfo_fix-1v1,wire_length_um,247340
peel_cfo_landing-1v0,bench_candidate_cycles,550.48
peel_cfo_landing-1v0,bench_run_end_ns,152233
peel_cfo_landing-1v0,bench_run_start_ns,18054.5
peel_cfo_landing-1v0,cell_area_um2,8687.49
peel_cfo_landing-1v0,core_area_um2,23830
peel_cfo_landing-1v0,die_area_um2,25219.4
peel_cfo_landing-1v0,excepted_endpoints,1016
peel_cfo_landing-1v0,exceptions,10
peel_cfo_landing-1v0,hold_slack_ns,0.008095
peel_cfo_landing-1v0,max_delays_ns,10.9042
peel_cfo_landing-1v0,period_ns,0.9042
peel_cfo_landing-1v0,power_mw,66.7772
peel_cfo_landing-1v0,setup_slack_ns,0.117479
peel_cfo_landing-1v0,synth_cells,54454
peel_cfo_landing-1v0,timed_endpoints,51192
peel_cfo_landing-1v0,wire_length_um,247340
peel_cfo_landing-1v1,bench_candidate_cycles,550.48
peel_cfo_landing-1v1,bench_run_end_ns,137111
peel_cfo_landing-1v1,bench_run_start_ns,16304.5
peel_cfo_landing-1v1,cell_area_um2,8687.49
peel_cfo_landing-1v1,core_area_um2,23830
peel_cfo_landing-1v1,die_area_um2,25219.4
peel_cfo_landing-1v1,excepted_endpoints,1016
peel_cfo_landing-1v1,exceptions,10
peel_cfo_landing-1v1,hold_slack_ns,0.008095
peel_cfo_landing-1v1,max_delays_ns,10.8138
peel_cfo_landing-1v1,period_ns,0.8138
peel_cfo_landing-1v1,power_mw,71.577
peel_cfo_landing-1v1,setup_slack_ns,0.027079
peel_cfo_landing-1v1,synth_cells,54454
peel_cfo_landing-1v1,timed_endpoints,51192
peel_cfo_landing-1v1,wire_length_um,247340
peel_cfo_spares-1v0,bench_candidate_cycles,550.48
peel_cfo_spares-1v0,bench_run_end_ns,152233
peel_cfo_spares-1v0,bench_run_start_ns,18054.5
peel_cfo_spares-1v0,cell_area_um2,8687.49
peel_cfo_spares-1v0,core_area_um2,23830
peel_cfo_spares-1v0,die_area_um2,25219.4
peel_cfo_spares-1v0,excepted_endpoints,1016
peel_cfo_spares-1v0,exceptions,10
peel_cfo_spares-1v0,hold_slack_ns,0.008264
peel_cfo_spares-1v0,max_delays_ns,10.9042
peel_cfo_spares-1v0,period_ns,0.9042
peel_cfo_spares-1v0,power_mw,66.7761
peel_cfo_spares-1v0,setup_slack_ns,0.118129
peel_cfo_spares-1v0,synth_cells,54370
peel_cfo_spares-1v0,timed_endpoints,51192
peel_cfo_spares-1v0,wire_length_um,247185
peel_cfo_spares-1v1,bench_candidate_cycles,550.48
peel_cfo_spares-1v1,bench_run_end_ns,137111
peel_cfo_spares-1v1,bench_run_start_ns,16304.5
peel_cfo_spares-1v1,cell_area_um2,8687.49
peel_cfo_spares-1v1,core_area_um2,23830
peel_cfo_spares-1v1,die_area_um2,25219.4
peel_cfo_spares-1v1,excepted_endpoints,1016
peel_cfo_spares-1v1,exceptions,10
peel_cfo_spares-1v1,hold_slack_ns,0.008264
peel_cfo_spares-1v1,max_delays_ns,10.8138
peel_cfo_spares-1v1,period_ns,0.8138
peel_cfo_spares-1v1,power_mw,71.5758
peel_cfo_spares-1v1,setup_slack_ns,0.027729
peel_cfo_spares-1v1,synth_cells,54370
peel_cfo_spares-1v1,timed_endpoints,51192
peel_cfo_spares-1v1,wire_length_um,247185
