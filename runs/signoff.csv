name,figure,value
ulbp,bench_cycles,11656
ulbp,bench_engine_words_per_cycle,0.501
ulbp,bench_lanes,32
ulbp,bench_preempt_cycles,8
ulbp,bench_preempt_full_cycles,501
ulbp,bench_resume_cycles,615
ulbp,cell_area_um2,21961.7
ulbp,core_area_um2,66626.5
ulbp,die_area_um2,67815.1
ulbp,excepted_endpoints,0
ulbp,exceptions,2
ulbp,hold_slack_ns,0.005589
ulbp,period_ns,1.25
ulbp,power_mw,115.155
ulbp,setup_slack_ns,0.014061
ulbp,synth_cells,177130
ulbp,throughput_per_lane,1.002
ulbp,timed_endpoints,76794
ulbp,wire_length_um,1.38191e+06
