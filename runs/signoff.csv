name,figure,value
vce,beat_lane_cycles,32
vce,bench_beat_cycles,16
vce,bench_lanes,2
vce,bench_pass_cycles,8192
vce,cell_area_um2,517839
vce,core_area_um2,3.05554e+06
vce,die_area_um2,3.11694e+06
vce,excepted_endpoints,4032
vce,exceptions,16
vce,hold_slack_ns,0.043487
vce,max_delays_ns,18.333
vce,period_ns,8.333
vce,power_mw,70.2514
vce,setup_slack_ns,1.29244
vce,synth_cells,21139
vce,timed_endpoints,22188
vce,wire_length_um,2.51637e+06
vce_150,beat_lane_cycles,32
vce_150,bench_beat_cycles,16
vce_150,bench_lanes,2
vce_150,bench_pass_cycles,8192
vce_150,cell_area_um2,517799
vce_150,core_area_um2,3.05554e+06
vce_150,die_area_um2,3.11694e+06
vce_150,excepted_endpoints,4032
vce_150,exceptions,16
vce_150,hold_slack_ns,0.049371
vce_150,max_delays_ns,16.667
vce_150,period_ns,6.667
vce_150,power_mw,87.7634
vce_150,setup_slack_ns,0.121877
vce_150,synth_cells,21656
vce_150,timed_endpoints,22188
vce_150,wire_length_um,2.47232e+06
vce_b,beat_lane_cycles,32
vce_b,bench_beat_cycles,16
vce_b,bench_lanes,2
vce_b,bench_pass_cycles,8192
vce_b,cell_area_um2,561368
vce_b,core_area_um2,3.05554e+06
vce_b,die_area_um2,3.11694e+06
vce_b,excepted_endpoints,4492
vce_b,exceptions,16
vce_b,hold_slack_ns,0.041183
vce_b,max_delays_ns,18.333
vce_b,period_ns,8.333
vce_b,power_mw,72.6359
vce_b,setup_slack_ns,1.24012
vce_b,synth_cells,21139
vce_b,timed_endpoints,23102
vce_b,wire_length_um,2.6057e+06
vce_b_eco,beat_lane_cycles,32
vce_b_eco,bench_beat_cycles,16
vce_b_eco,bench_lanes,2
vce_b_eco,bench_pass_cycles,8192
vce_b_eco,cell_area_um2,561368
vce_b_eco,core_area_um2,3.05554e+06
vce_b_eco,die_area_um2,3.11694e+06
vce_b_eco,excepted_endpoints,4496
vce_b_eco,exceptions,16
vce_b_eco,hold_slack_ns,0.041026
vce_b_eco,max_delays_ns,18.333
vce_b_eco,period_ns,8.333
vce_b_eco,power_mw,72.638
vce_b_eco,setup_slack_ns,1.2397
vce_b_eco,synth_cells,21176
vce_b_eco,timed_endpoints,23104
vce_b_eco,wire_length_um,2.61831e+06
vce_c,beat_lane_cycles,32
vce_c,bench_beat_cycles,16
vce_c,bench_lanes,2
vce_c,bench_pass_cycles,8192
vce_c,cell_area_um2,538432
vce_c,core_area_um2,3.05554e+06
vce_c,die_area_um2,3.11694e+06
vce_c,excepted_endpoints,4822
vce_c,exceptions,16
vce_c,hold_slack_ns,0.062761
vce_c,max_delays_ns,18.333
vce_c,period_ns,8.333
vce_c,power_mw,64.4641
vce_c,setup_slack_ns,0.598799
vce_c,synth_cells,20004
vce_c,timed_endpoints,23252
vce_c,wire_length_um,2.62795e+06
vce_eco,beat_lane_cycles,32
vce_eco,bench_beat_cycles,16
vce_eco,bench_lanes,2
vce_eco,bench_pass_cycles,8192
vce_eco,cell_area_um2,519064
vce_eco,core_area_um2,3.05554e+06
vce_eco,die_area_um2,3.11694e+06
vce_eco,eco_changed_cells,232
vce_eco,excepted_endpoints,4032
vce_eco,exceptions,16
vce_eco,hold_slack_ns,0.052643
vce_eco,max_delays_ns,18.333
vce_eco,period_ns,8.333
vce_eco,power_mw,70.3031
vce_eco,setup_slack_ns,1.02628
vce_eco,synth_cells,21139
vce_eco,timed_endpoints,22188
vce_eco,wire_length_um,2.60906e+06
vce_s,beat_lane_cycles,32
vce_s,bench_beat_cycles,16
vce_s,bench_lanes,2
vce_s,bench_pass_cycles,8192
vce_s,cell_area_um2,547179
vce_s,core_area_um2,2.58606e+06
vce_s,die_area_um2,2.64261e+06
vce_s,die_aspect_ratio,2.00125
vce_s,excepted_endpoints,4368
vce_s,exceptions,16
vce_s,hold_slack_ns,0.049673
vce_s,max_delays_ns,18.333
vce_s,period_ns,8.333
vce_s,power_mw,71.5517
vce_s,setup_slack_ns,1.43724
vce_s,synth_cells,21139
vce_s,timed_endpoints,22860
vce_s,wire_length_um,2.44356e+06
vce_w,beat_lane_cycles,32
vce_w,bench_beat_cycles,16
vce_w,bench_lanes,2
vce_w,bench_pass_cycles,16384
vce_w,cell_area_um2,654167
vce_w,core_area_um2,5.0007e+06
vce_w,die_area_um2,5.07987e+06
vce_w,die_aspect_ratio,2.14625
vce_w,excepted_endpoints,5164
vce_w,exceptions,16
vce_w,hold_slack_ns,0.052909
vce_w,max_delays_ns,18.333
vce_w,period_ns,8.333
vce_w,power_mw,81.5544
vce_w,setup_slack_ns,0.421838
vce_w,synth_cells,22768
vce_w,timed_endpoints,28124
vce_w,wire_length_um,2.94978e+06
