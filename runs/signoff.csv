name,figure,value
vce,beat_lane_cycles,32
vce,bench_beat_cycles,16
vce,bench_lanes,2
vce,bench_pass_cycles,8192
vce,cell_area_um2,515990
vce,core_area_um2,3.05554e+06
vce,die_area_um2,3.11694e+06
vce,excepted_endpoints,4104
vce,exceptions,16
vce,hold_slack_ns,0.054137
vce,max_delays_ns,18.333
vce,period_ns,8.333
vce,power_mw,70.0408
vce,setup_slack_ns,1.22671
vce,synth_cells,21202
vce,timed_endpoints,22160
vce,wire_length_um,2.47439e+06
