name,figure,value
replay_lane,bench_back_to_back_on_time_frames,8
replay_lane,bench_behind_cut_late_cycles,73
replay_lane,bench_burst64_gbps,200
replay_lane,bench_burst_pair_late_cycles,33
replay_lane,bench_burst_pair_spare_cycles,47
replay_lane,bench_cycles,3410
replay_lane,bench_ingress_beats_per_cycle,4
replay_lane,bench_lead_largest_merged_displaced_frames,23
replay_lane,bench_lead_largest_merged_late_frames,0
replay_lane,bench_lead_merged_displaced_frames,0
replay_lane,bench_lead_merged_late_frames,0
replay_lane,bench_lead_short_run_late_frames,86
replay_lane,bench_lead_short_run_on_time_frames,286
replay_lane,bench_lead_zero_late_frames,16
replay_lane,bench_line_rate_gbps,200
replay_lane,bench_line_rate_gbps_lane0,200
replay_lane,bench_line_rate_gbps_lane1,200
replay_lane,bench_line_rate_gbps_lane2,200
replay_lane,bench_line_rate_gbps_lane3,200
replay_lane,bench_line_rate_gbps_lane4,200
replay_lane,bench_line_rate_gbps_lane5,200
replay_lane,bench_line_rate_gbps_lane6,200
replay_lane,bench_line_rate_gbps_lane7,200
replay_lane,bench_long_frame_late_cycles,75
replay_lane,bench_merged_displaced_frames,1
replay_lane,bench_merged_late_frames,0
replay_lane,bench_offset_pair_late_cycles,43
replay_lane,bench_release_latency_cycles,5
replay_lane,bench_release_latency_lane0,5
replay_lane,bench_release_latency_lane1,5
replay_lane,bench_release_latency_lane2,5
replay_lane,bench_release_latency_lane3,5
replay_lane,bench_release_latency_lane4,5
replay_lane,bench_release_latency_lane5,5
replay_lane,bench_release_latency_lane6,5
replay_lane,bench_release_latency_lane7,5
replay_lane,bench_release_latency_spread,0
replay_lane,bench_short_run_late_frames,27
replay_lane,bench_short_run_on_time_frames,639
replay_lane,cell_area_um2,3201.29
replay_lane,core_area_um2,9592.47
replay_lane,die_area_um2,10046.2
replay_lane,excepted_endpoints,0
replay_lane,exceptions,2
replay_lane,hold_slack_ns,0.006483
replay_lane,period_ns,1.205
replay_lane,power_mw,26.8556
replay_lane,setup_slack_ns,0.067728
replay_lane,synth_cells,15486
replay_lane,timed_endpoints,18930
replay_lane,wire_length_um,164901
replay_top,bench_back_to_back_on_time_frames,8
replay_top,bench_behind_cut_late_cycles,73
replay_top,bench_burst64_gbps,200
replay_top,bench_burst_pair_late_cycles,33
replay_top,bench_burst_pair_spare_cycles,47
replay_top,bench_cycles,3410
replay_top,bench_ingress_beats_per_cycle,4
replay_top,bench_lead_largest_merged_displaced_frames,23
replay_top,bench_lead_largest_merged_late_frames,0
replay_top,bench_lead_merged_displaced_frames,0
replay_top,bench_lead_merged_late_frames,0
replay_top,bench_lead_short_run_late_frames,86
replay_top,bench_lead_short_run_on_time_frames,286
replay_top,bench_lead_zero_late_frames,16
replay_top,bench_line_rate_gbps,200
replay_top,bench_line_rate_gbps_lane0,200
replay_top,bench_line_rate_gbps_lane1,200
replay_top,bench_line_rate_gbps_lane2,200
replay_top,bench_line_rate_gbps_lane3,200
replay_top,bench_line_rate_gbps_lane4,200
replay_top,bench_line_rate_gbps_lane5,200
replay_top,bench_line_rate_gbps_lane6,200
replay_top,bench_line_rate_gbps_lane7,200
replay_top,bench_long_frame_late_cycles,75
replay_top,bench_merged_displaced_frames,1
replay_top,bench_merged_late_frames,0
replay_top,bench_offset_pair_late_cycles,43
replay_top,bench_release_latency_cycles,5
replay_top,bench_release_latency_lane0,5
replay_top,bench_release_latency_lane1,5
replay_top,bench_release_latency_lane2,5
replay_top,bench_release_latency_lane3,5
replay_top,bench_release_latency_lane4,5
replay_top,bench_release_latency_lane5,5
replay_top,bench_release_latency_lane6,5
replay_top,bench_release_latency_lane7,5
replay_top,bench_release_latency_spread,0
replay_top,bench_short_run_late_frames,27
replay_top,bench_short_run_on_time_frames,639
replay_top,cell_area_um2,8850.56
replay_top,core_area_um2,125318
replay_top,die_area_um2,127052
replay_top,excepted_endpoints,724
replay_top,exceptions,15
replay_top,hold_slack_ns,0.00992
replay_top,max_delays_ns,11.205
replay_top,period_ns,1.205
replay_top,power_mw,248.515
replay_top,setup_slack_ns,0.055504
replay_top,synth_cells,35216
replay_top,timed_endpoints,57678
replay_top,wire_length_um,1.06463e+06
replay_top_eco,bench_back_to_back_on_time_frames,8
replay_top_eco,bench_behind_cut_late_cycles,73
replay_top_eco,bench_burst64_gbps,200
replay_top_eco,bench_burst_pair_late_cycles,33
replay_top_eco,bench_burst_pair_spare_cycles,47
replay_top_eco,bench_cycles,3410
replay_top_eco,bench_ingress_beats_per_cycle,4
replay_top_eco,bench_lead_largest_merged_displaced_frames,23
replay_top_eco,bench_lead_largest_merged_late_frames,0
replay_top_eco,bench_lead_merged_displaced_frames,0
replay_top_eco,bench_lead_merged_late_frames,0
replay_top_eco,bench_lead_short_run_late_frames,86
replay_top_eco,bench_lead_short_run_on_time_frames,286
replay_top_eco,bench_lead_zero_late_frames,16
replay_top_eco,bench_line_rate_gbps,200
replay_top_eco,bench_line_rate_gbps_lane0,200
replay_top_eco,bench_line_rate_gbps_lane1,200
replay_top_eco,bench_line_rate_gbps_lane2,200
replay_top_eco,bench_line_rate_gbps_lane3,200
replay_top_eco,bench_line_rate_gbps_lane4,200
replay_top_eco,bench_line_rate_gbps_lane5,200
replay_top_eco,bench_line_rate_gbps_lane6,200
replay_top_eco,bench_line_rate_gbps_lane7,200
replay_top_eco,bench_long_frame_late_cycles,75
replay_top_eco,bench_merged_displaced_frames,1
replay_top_eco,bench_merged_late_frames,0
replay_top_eco,bench_offset_pair_late_cycles,43
replay_top_eco,bench_release_latency_cycles,5
replay_top_eco,bench_release_latency_lane0,5
replay_top_eco,bench_release_latency_lane1,5
replay_top_eco,bench_release_latency_lane2,5
replay_top_eco,bench_release_latency_lane3,5
replay_top_eco,bench_release_latency_lane4,5
replay_top_eco,bench_release_latency_lane5,5
replay_top_eco,bench_release_latency_lane6,5
replay_top_eco,bench_release_latency_lane7,5
replay_top_eco,bench_release_latency_spread,0
replay_top_eco,bench_short_run_late_frames,27
replay_top_eco,bench_short_run_on_time_frames,639
replay_top_eco,cell_area_um2,8754.11
replay_top_eco,core_area_um2,125318
replay_top_eco,die_area_um2,127052
replay_top_eco,excepted_endpoints,720
replay_top_eco,exceptions,15
replay_top_eco,hold_slack_ns,0.00126
replay_top_eco,max_delays_ns,11.205
replay_top_eco,period_ns,1.205
replay_top_eco,power_mw,557.473
replay_top_eco,setup_slack_ns,0.019444
replay_top_eco,synth_cells,33556
replay_top_eco,timed_endpoints,56656
replay_top_eco,wire_length_um,1.02706e+06
