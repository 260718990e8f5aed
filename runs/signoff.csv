name,figure,value
ifp_array,bench_inv_window_end_ns,426671
ifp_array,bench_inv_window_start_ns,408995
ifp_array,bench_range_cycles,5368
ifp_array,cell_area_um2,816371
ifp_array,core_area_um2,1.06313e+07
ifp_array,die_area_um2,1.06934e+07
ifp_array,excepted_endpoints,2541
ifp_array,exceptions,13
ifp_array,hold_slack_ns,0.019784
ifp_array,max_delays_ns,14
ifp_array,period_ns,8.695
ifp_array,power_mw,391.7
ifp_array,setup_slack_ns,-0.526308
ifp_array,synth_cells,17439
ifp_array,timed_endpoints,58079
ifp_array,wire_length_um,5.22996e+06
ifp_tile,bench_inv_window_end_ns,426671
ifp_tile,bench_inv_window_start_ns,408995
ifp_tile,bench_range_cycles,5368
ifp_tile,cell_area_um2,680522
ifp_tile,core_area_um2,1.95884e+06
ifp_tile,die_area_um2,1.98294e+06
ifp_tile,excepted_endpoints,0
ifp_tile,exceptions,3
ifp_tile,hold_slack_ns,0.06555
ifp_tile,period_ns,8.695
ifp_tile,power_mw,78.8175
ifp_tile,setup_slack_ns,0.103153
ifp_tile,synth_cells,40254
ifp_tile,timed_endpoints,26873
ifp_tile,wire_length_um,2.40237e+06
