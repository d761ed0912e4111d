name,figure,value
nerine_ccs,bench_capture_frames_per_kcycle,250
nerine_ccs,bench_lane_rate_permille,1000
nerine_ccs,bench_readback_latency_cycles,8
nerine_ccs,cell_area_um2,332619
nerine_ccs,core_area_um2,5.83501e+06
nerine_ccs,die_area_um2,5.98525e+06
nerine_ccs,excepted_endpoints,2442
nerine_ccs,exceptions,16
nerine_ccs,hold_slack_ns,0.048684
nerine_ccs,max_delays_ns,12.5
nerine_ccs,period_ns,12.5
nerine_ccs,power_mw,123.356
nerine_ccs,setup_slack_ns,0.227338
nerine_ccs,synth_cells,30762
nerine_ccs,timed_endpoints,15060
nerine_ccs,wire_length_um,2.5385e+06
nerine_ccs_revb,bench_capture_frames_per_kcycle,250
nerine_ccs_revb,bench_lane_rate_permille,1000
nerine_ccs_revb,bench_readback_latency_cycles,8
nerine_ccs_revb,cell_area_um2,334779
nerine_ccs_revb,core_area_um2,5.83501e+06
nerine_ccs_revb,die_area_um2,5.98525e+06
nerine_ccs_revb,excepted_endpoints,2442
nerine_ccs_revb,exceptions,16
nerine_ccs_revb,hold_slack_ns,0.047757
nerine_ccs_revb,max_delays_ns,12.5
nerine_ccs_revb,period_ns,12.5
nerine_ccs_revb,power_mw,123.718
nerine_ccs_revb,setup_slack_ns,0.231163
nerine_ccs_revb,synth_cells,32039
nerine_ccs_revb,timed_endpoints,15060
nerine_ccs_revb,wire_length_um,2.57691e+06
nerine_ccs_revc,bench_capture_frames_per_kcycle,250
nerine_ccs_revc,bench_lane_rate_permille,1000
nerine_ccs_revc,bench_readback_latency_cycles,8
nerine_ccs_revc,cell_area_um2,334980
nerine_ccs_revc,core_area_um2,5.83501e+06
nerine_ccs_revc,die_area_um2,5.98525e+06
nerine_ccs_revc,excepted_endpoints,2444
nerine_ccs_revc,exceptions,16
nerine_ccs_revc,hold_slack_ns,0.047516
nerine_ccs_revc,max_delays_ns,12.5
nerine_ccs_revc,period_ns,12.5
nerine_ccs_revc,power_mw,123.732
nerine_ccs_revc,setup_slack_ns,0.230632
nerine_ccs_revc,synth_cells,31743
nerine_ccs_revc,timed_endpoints,15066
nerine_ccs_revc,wire_length_um,2.58121e+06
