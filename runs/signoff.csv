name,figure,value
mre,bench_frame_cycles,291699
mre,cell_area_um2,980727
mre,core_area_um2,3.82915e+06
mre,die_area_um2,3.89018e+06
mre,excepted_endpoints,865
mre,exceptions,17
mre,hold_slack_ns,0.055972
mre,max_delays_ns,28.474
mre,period_ns,8.474
mre,power_mw,44.6951
mre,setup_slack_ns,1.03626
mre,synth_cells,44759
mre,timed_endpoints,37573
mre,wire_length_um,3.15266e+06
mre-eco,bench_frame_cycles,291699
mre-eco,cell_area_um2,992328
mre-eco,core_area_um2,3.82915e+06
mre-eco,die_area_um2,3.89018e+06
mre-eco,excepted_endpoints,865
mre-eco,exceptions,21
mre-eco,hold_slack_ns,0.100894
mre-eco,max_delays_ns,28.474
mre-eco,period_ns,8.474
mre-eco,power_mw,45.0366
mre-eco,setup_slack_ns,0.613298
mre-eco,synth_cells,44945
mre-eco,timed_endpoints,55146
mre-eco,wire_length_um,3.30971e+06
mre-l4,bench_frame_cycles,182941
mre-l4,cell_area_um2,1.07222e+06
mre-l4,core_area_um2,3.82915e+06
mre-l4,die_area_um2,3.89018e+06
mre-l4,excepted_endpoints,881
mre-l4,exceptions,21
mre-l4,hold_slack_ns,0.057986
mre-l4,max_delays_ns,28.474
mre-l4,period_ns,8.474
mre-l4,power_mw,50.2233
mre-l4,setup_slack_ns,0.547272
mre-l4,synth_cells,51792
mre-l4,timed_endpoints,58498
mre-l4,wire_length_um,3.67739e+06
mre-lp,bench_frame_cycles,230792
mre-lp,cell_area_um2,1.55203e+06
mre-lp,core_area_um2,3.82915e+06
mre-lp,die_area_um2,3.89018e+06
mre-lp,excepted_endpoints,928
mre-lp,exceptions,22
mre-lp,hold_slack_ns,0.111834
mre-lp,max_delays_ns,28.474
mre-lp,period_ns,8.474
mre-lp,power_mw,41.1867
mre-lp,setup_slack_ns,0.154862
mre-lp,synth_cells,72002
mre-lp,timed_endpoints,83739
mre-lp,wire_length_um,5.29692e+06
mre-lp4,bench_frame_cycles,116156
mre-lp4,cell_area_um2,1.68293e+06
mre-lp4,core_area_um2,3.82915e+06
mre-lp4,die_area_um2,3.89018e+06
mre-lp4,excepted_endpoints,932
mre-lp4,exceptions,22
mre-lp4,hold_slack_ns,0.099562
mre-lp4,max_delays_ns,28.474
mre-lp4,period_ns,8.474
mre-lp4,power_mw,44.3164
mre-lp4,setup_slack_ns,0.114076
mre-lp4,synth_cells,80164
mre-lp4,timed_endpoints,86824
mre-lp4,wire_length_um,6.08001e+06
