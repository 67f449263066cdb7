name,figure,value
ulbp,bench_cycles,11656
ulbp,bench_engine_words_per_cycle,0.501
ulbp,bench_lanes,32
ulbp,bench_preempt_cycles,8
ulbp,bench_preempt_full_cycles,501
ulbp,bench_resume_cycles,615
ulbp,cell_area_um2,21883.7
ulbp,core_area_um2,66036.5
ulbp,die_area_um2,67219.8
ulbp,excepted_endpoints,0
ulbp,exceptions,2
ulbp,hold_slack_ns,-0.001099
ulbp,period_ns,1.25
ulbp,power_mw,117.501
ulbp,setup_slack_ns,0.015894
ulbp,synth_cells,175641
ulbp,throughput_per_lane,1.002
ulbp,timed_endpoints,76898
ulbp,wire_length_um,1.3908e+06
