name,figure,value
rcp,bench_doppler_cycles,3081
rcp,bench_rest_cycles,4279
rcp,cell_area_um2,2.06541e+06
rcp,core_area_um2,6.84189e+06
rcp,die_area_um2,6.99981e+06
rcp,die_aspect,5
rcp,excepted_endpoints,5683
rcp,exceptions,29
rcp,hold_slack_ns,0.117446
rcp,max_delays_ns,8
rcp,period_ns,8.333
rcp,power_mw,75.5948
rcp,setup_slack_ns,0.158379
rcp,synth_cells,124076
rcp,timed_endpoints,55919
rcp,wire_length_um,1.19079e+07
rcp_a1,bench_doppler_cycles,3081
rcp_a1,bench_rest_cycles,4279
rcp_a1,cell_area_um2,2.06544e+06
rcp_a1,core_area_um2,6.84189e+06
rcp_a1,die_area_um2,6.99981e+06
rcp_a1,die_aspect,5
rcp_a1,eco_cells_changed,77
rcp_a1,excepted_endpoints,5715
rcp_a1,exceptions,29
rcp_a1,hold_slack_ns,0.117446
rcp_a1,max_delays_ns,8
rcp_a1,period_ns,8.333
rcp_a1,power_mw,75.6035
rcp_a1,setup_slack_ns,0.128561
rcp_a1,synth_cells,124247
rcp_a1,timed_endpoints,55893
rcp_a1,wire_length_um,1.19175e+07
rcp_a2,bench_doppler_cycles,3081
rcp_a2,bench_rest_cycles,4279
rcp_a2,cell_area_um2,2.06562e+06
rcp_a2,core_area_um2,6.84189e+06
rcp_a2,die_area_um2,6.99981e+06
rcp_a2,die_aspect,5
rcp_a2,eco_cells_changed,10
rcp_a2,excepted_endpoints,5715
rcp_a2,exceptions,29
rcp_a2,hold_slack_ns,0.068825
rcp_a2,max_delays_ns,8
rcp_a2,period_ns,8.333
rcp_a2,power_mw,75.6079
rcp_a2,setup_slack_ns,0.142168
rcp_a2,synth_cells,124082
rcp_a2,timed_endpoints,55893
rcp_a2,wire_length_um,1.19183e+07
rcp_a3,bench_doppler_cycles,3081
rcp_a3,bench_rest_cycles,4279
rcp_a3,cell_area_um2,2.06056e+06
rcp_a3,core_area_um2,6.84189e+06
rcp_a3,die_area_um2,6.99981e+06
rcp_a3,die_aspect,5
rcp_a3,eco_cells_changed,0
rcp_a3,excepted_endpoints,5715
rcp_a3,exceptions,29
rcp_a3,hold_slack_ns,0.077972
rcp_a3,max_delays_ns,8
rcp_a3,period_ns,8.333
rcp_a3,power_mw,73.8849
rcp_a3,setup_slack_ns,0.138426
rcp_a3,synth_cells,124082
rcp_a3,timed_endpoints,55893
rcp_a3,wire_length_um,1.19205e+07
rcp_b,bench_doppler_cycles,3081
rcp_b,bench_rest_cycles,4279
rcp_b,cell_area_um2,2.06752e+06
rcp_b,core_area_um2,6.84189e+06
rcp_b,die_area_um2,6.99981e+06
rcp_b,die_aspect,5
rcp_b,eco_cells_changed,140
rcp_b,excepted_endpoints,5683
rcp_b,exceptions,29
rcp_b,hold_slack_ns,0.117446
rcp_b,max_delays_ns,8
rcp_b,period_ns,8
rcp_b,power_mw,77.593
rcp_b,setup_slack_ns,0.080978
rcp_b,synth_cells,124076
rcp_b,timed_endpoints,55919
rcp_b,wire_length_um,1.19122e+07
rcp_b1,bench_doppler_cycles,3081
rcp_b1,bench_rest_cycles,4279
rcp_b1,cell_area_um2,2.06768e+06
rcp_b1,core_area_um2,6.84189e+06
rcp_b1,die_area_um2,6.99981e+06
rcp_b1,die_aspect,5
rcp_b1,eco_cells_changed,86
rcp_b1,excepted_endpoints,5715
rcp_b1,exceptions,29
rcp_b1,hold_slack_ns,0.117446
rcp_b1,max_delays_ns,8
rcp_b1,period_ns,8
rcp_b1,power_mw,77.5988
rcp_b1,setup_slack_ns,0.065252
rcp_b1,synth_cells,124247
rcp_b1,timed_endpoints,55893
rcp_b1,wire_length_um,1.19205e+07
rcp_b2,bench_doppler_cycles,3081
rcp_b2,bench_rest_cycles,4279
rcp_b2,cell_area_um2,2.06787e+06
rcp_b2,core_area_um2,6.84189e+06
rcp_b2,die_area_um2,6.99981e+06
rcp_b2,die_aspect,5
rcp_b2,eco_cells_changed,12
rcp_b2,excepted_endpoints,5715
rcp_b2,exceptions,29
rcp_b2,hold_slack_ns,0.042745
rcp_b2,max_delays_ns,8
rcp_b2,period_ns,8
rcp_b2,power_mw,77.6035
rcp_b2,setup_slack_ns,0.07405
rcp_b2,synth_cells,124082
rcp_b2,timed_endpoints,55893
rcp_b2,wire_length_um,1.19213e+07
rcp_b3,bench_doppler_cycles,3081
rcp_b3,bench_rest_cycles,4279
rcp_b3,cell_area_um2,2.06325e+06
rcp_b3,core_area_um2,6.84189e+06
rcp_b3,die_area_um2,6.99981e+06
rcp_b3,die_aspect,5
rcp_b3,eco_cells_changed,0
rcp_b3,excepted_endpoints,5715
rcp_b3,exceptions,29
rcp_b3,hold_slack_ns,0.051573
rcp_b3,max_delays_ns,8
rcp_b3,period_ns,8
rcp_b3,power_mw,75.9333
rcp_b3,setup_slack_ns,0.071399
rcp_b3,synth_cells,124082
rcp_b3,timed_endpoints,55893
rcp_b3,wire_length_um,1.19231e+07
