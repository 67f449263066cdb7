name,figure,value
ulbp,bench_cycles,10892
ulbp,bench_engine_words_per_cycle,1
ulbp,bench_lanes,64
ulbp,bench_preempt_cycles,8
ulbp,bench_preempt_full_cycles,508
ulbp,cell_area_um2,34633.4
ulbp,core_area_um2,89387.8
ulbp,die_area_um2,90763.6
ulbp,excepted_endpoints,0
ulbp,exceptions,2
ulbp,hold_slack_ns,-0.017282
ulbp,period_ns,1.25
ulbp,power_mw,132.721
ulbp,setup_slack_ns,-0.177764
ulbp,synth_cells,286560
ulbp,throughput_per_lane,1
ulbp,timed_endpoints,113252
ulbp,wire_length_um,2.16366e+06
