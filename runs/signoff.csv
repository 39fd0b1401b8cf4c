name,figure,value
rsp_engine,bench_engine_idle_latency_cycles,12
rsp_engine,bench_engine_issue_interval_cycles,8
rsp_engine,bench_engine_rate_msps,100
rsp_engine,cell_area_um2,3622.9
rsp_engine,core_area_um2,13105.7
rsp_engine,die_area_um2,13354.1
rsp_engine,excepted_endpoints,0
rsp_engine,exceptions,2
rsp_engine,hold_slack_ns,0.003403
rsp_engine,period_ns,1.25
rsp_engine,power_mw,32.9422
rsp_engine,setup_slack_ns,0.033469
rsp_engine,synth_cells,21614
rsp_engine,timed_endpoints,18106
rsp_engine,wire_length_um,216014
rsp_engine-leakage,bench_engine_idle_latency_cycles,12
rsp_engine-leakage,bench_engine_issue_interval_cycles,8
rsp_engine-leakage,bench_engine_rate_msps,100
rsp_engine-leakage,cell_area_um2,3622.9
rsp_engine-leakage,core_area_um2,13105.7
rsp_engine-leakage,die_area_um2,13354.1
rsp_engine-leakage,excepted_endpoints,0
rsp_engine-leakage,exceptions,2
rsp_engine-leakage,hold_slack_ns,0.008534
rsp_engine-leakage,period_ns,1.25
rsp_engine-leakage,power_mw,32.3776
rsp_engine-leakage,setup_slack_ns,0.010041
rsp_engine-leakage,synth_cells,21614
rsp_engine-leakage,timed_endpoints,18106
rsp_engine-leakage,wire_length_um,216014
rsp_top,aspect_ratio,2.08289
rsp_top,bench_ack_latency_cycles,18
rsp_top,bench_arbiter_worst_wait_grants,7
rsp_top,bench_config_ack_latency_cycles,18
rsp_top,bench_config_rate_msps,800
rsp_top,bench_random_rate_msps,652.5
rsp_top,bench_segment_rate_msps,800
rsp_top,bench_steady_end_ns,12173.8
rsp_top,bench_steady_start_ns,4673.8
rsp_top,bench_train_rate_msps,800
rsp_top,cell_area_um2,6413.61
rsp_top,core_area_um2,145842
rsp_top,die_area_um2,146426
rsp_top,excepted_endpoints,8
rsp_top,exceptions,6
rsp_top,hold_slack_ns,0.005724
rsp_top,max_delays_ns,1.25
rsp_top,period_ns,1.25
rsp_top,power_mw,269.666
rsp_top,setup_slack_ns,0.049543
rsp_top,synth_cells,25681
rsp_top,timed_endpoints,41174
rsp_top,wire_length_um,959812
rsp_top-leakage,aspect_ratio,2.08289
rsp_top-leakage,bench_ack_latency_cycles,18
rsp_top-leakage,bench_arbiter_worst_wait_grants,7
rsp_top-leakage,bench_config_ack_latency_cycles,18
rsp_top-leakage,bench_config_rate_msps,800
rsp_top-leakage,bench_random_rate_msps,652.5
rsp_top-leakage,bench_segment_rate_msps,800
rsp_top-leakage,bench_steady_end_ns,12173.8
rsp_top-leakage,bench_steady_start_ns,4673.8
rsp_top-leakage,bench_train_rate_msps,800
rsp_top-leakage,cell_area_um2,6413.61
rsp_top-leakage,core_area_um2,145842
rsp_top-leakage,die_area_um2,146426
rsp_top-leakage,excepted_endpoints,8
rsp_top-leakage,exceptions,6
rsp_top-leakage,hold_slack_ns,0.00949
rsp_top-leakage,max_delays_ns,1.25
rsp_top-leakage,period_ns,1.25
rsp_top-leakage,power_mw,264.484
rsp_top-leakage,setup_slack_ns,0.010243
rsp_top-leakage,synth_cells,25681
rsp_top-leakage,timed_endpoints,41174
rsp_top-leakage,wire_length_um,959812
