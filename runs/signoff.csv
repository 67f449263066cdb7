name,figure,value
ulbp,bench_cycles,11656
ulbp,bench_direct_words_per_cycle,0.4956
ulbp,bench_engine_words_per_cycle,0.501
ulbp,bench_lanes,32
ulbp,bench_preempt_cycles,8
ulbp,bench_preempt_full_cycles,57
ulbp,bench_resume_cycles,615
ulbp,cell_area_um2,21336.3
ulbp,core_area_um2,66626.5
ulbp,die_area_um2,67815.1
ulbp,direct_throughput_per_lane,0.9912
ulbp,excepted_endpoints,0
ulbp,exceptions,1
ulbp,hold_slack_ns,0.004787
ulbp,period_ns,1.25
ulbp,power_mw,115.661
ulbp,setup_slack_ns,0.002744
ulbp,synth_cells,165918
ulbp,throughput_per_lane,1.002
ulbp,timed_endpoints,95408
ulbp,wire_length_um,1.4169e+06
