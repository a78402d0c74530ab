name,figure,value
mre,bench_frame_cycles,291699
mre,cell_area_um2,977920
mre,core_area_um2,3.82915e+06
mre,die_area_um2,3.89018e+06
mre,excepted_endpoints,869
mre,exceptions,17
mre,hold_slack_ns,0.071857
mre,max_delays_ns,28.474
mre,period_ns,8.474
mre,power_mw,44.4023
mre,setup_slack_ns,0.951392
mre,synth_cells,44752
mre,timed_endpoints,37577
mre,wire_length_um,3.16515e+06
