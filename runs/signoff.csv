name,figure,value
dpd,bench_chain_latency_cycles,2
dpd,bench_line_period_cycles,3910
dpd,cell_area_um2,7098.26
dpd,core_area_um2,53472
dpd,die_area_um2,54537.1
dpd,excepted_endpoints,4640
dpd,exceptions,23
dpd,hold_slack_ns,0.00962
dpd,max_delays_ns,0.909
dpd,multicycles,1
dpd,period_ns,0.909
dpd,power_mw,58.1817
dpd,setup_slack_ns,0.133681
dpd,synth_cells,32276
dpd,timed_endpoints,60272
dpd,wire_length_um,298607
dpd_1400,bench_chain_latency_cycles,2
dpd_1400,bench_line_period_cycles,3910
dpd_1400,cell_area_um2,7720.08
dpd_1400,core_area_um2,53472
dpd_1400,die_area_um2,54537.1
dpd_1400,excepted_endpoints,4656
dpd_1400,exceptions,23
dpd_1400,hold_slack_ns,0.000211
dpd_1400,max_delays_ns,0.714
dpd_1400,multicycles,1
dpd_1400,period_ns,0.714
dpd_1400,power_mw,71.7418
dpd_1400,setup_slack_ns,0.037492
dpd_1400,synth_cells,34764
dpd_1400,timed_endpoints,65530
dpd_1400,wire_length_um,312192
dpd_compact,bench_chain_latency_cycles,2
dpd_compact,bench_line_period_cycles,3910
dpd_compact,cell_area_um2,7144.59
dpd_compact,core_area_um2,40723.7
dpd_compact,die_area_um2,41704.9
dpd_compact,excepted_endpoints,5584
dpd_compact,exceptions,25
dpd_compact,hold_slack_ns,0.00847
dpd_compact,max_delays_ns,0.909
dpd_compact,multicycles,1
dpd_compact,period_ns,0.909
dpd_compact,power_mw,33.4111
dpd_compact,setup_slack_ns,0.10828
dpd_compact,synth_cells,33294
dpd_compact,timed_endpoints,65641
dpd_compact,wire_length_um,329595
dpd_frame_ends,bench_chain_latency_cycles,2
dpd_frame_ends,bench_line_period_cycles,3910
dpd_frame_ends,cell_area_um2,7691.08
dpd_frame_ends,core_area_um2,53472
dpd_frame_ends,die_area_um2,54537.1
dpd_frame_ends,excepted_endpoints,4656
dpd_frame_ends,exceptions,23
dpd_frame_ends,hold_slack_ns,0.005629
dpd_frame_ends,max_delays_ns,0.909
dpd_frame_ends,multicycles,1
dpd_frame_ends,period_ns,0.909
dpd_frame_ends,power_mw,58.3597
dpd_frame_ends,setup_slack_ns,0.129838
dpd_frame_ends,synth_cells,34867
dpd_frame_ends,timed_endpoints,65530
dpd_frame_ends,wire_length_um,308852
dpd_lowpower,bench_chain_latency_cycles,2
dpd_lowpower,bench_line_period_cycles,3910
dpd_lowpower,cell_area_um2,7080.38
dpd_lowpower,core_area_um2,53472
dpd_lowpower,die_area_um2,54537.1
dpd_lowpower,excepted_endpoints,5584
dpd_lowpower,exceptions,25
dpd_lowpower,hold_slack_ns,0.003795
dpd_lowpower,max_delays_ns,0.909
dpd_lowpower,multicycles,1
dpd_lowpower,period_ns,0.909
dpd_lowpower,power_mw,33.1509
dpd_lowpower,setup_slack_ns,0.105386
dpd_lowpower,synth_cells,33294
dpd_lowpower,timed_endpoints,65641
dpd_lowpower,wire_length_um,309115
dpd_min_conf,bench_chain_latency_cycles,2
dpd_min_conf,bench_line_period_cycles,3910
dpd_min_conf,cell_area_um2,7161.96
dpd_min_conf,core_area_um2,53472
dpd_min_conf,die_area_um2,54537.1
dpd_min_conf,excepted_endpoints,4656
dpd_min_conf,exceptions,23
dpd_min_conf,hold_slack_ns,0.009617
dpd_min_conf,max_delays_ns,0.909
dpd_min_conf,multicycles,1
dpd_min_conf,period_ns,0.909
dpd_min_conf,power_mw,58.1852
dpd_min_conf,setup_slack_ns,0.133642
dpd_min_conf,synth_cells,32232
dpd_min_conf,timed_endpoints,60332
dpd_min_conf,wire_length_um,300449
dpd_revision,bench_chain_latency_cycles,2
dpd_revision,bench_line_period_cycles,3910
dpd_revision,cell_area_um2,7161.96
dpd_revision,core_area_um2,53472
dpd_revision,die_area_um2,54537.1
dpd_revision,excepted_endpoints,4656
dpd_revision,exceptions,23
dpd_revision,hold_slack_ns,0.009618
dpd_revision,max_delays_ns,0.909
dpd_revision,multicycles,1
dpd_revision,period_ns,0.909
dpd_revision,power_mw,58.1855
dpd_revision,setup_slack_ns,0.133642
dpd_revision,synth_cells,32127
dpd_revision,timed_endpoints,60332
dpd_revision,wire_length_um,300634
