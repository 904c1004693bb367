name,figure,value
dpd,bench_chain_latency_cycles,2
dpd,bench_line_period_cycles,3910
dpd,cell_area_um2,7161.96
dpd,core_area_um2,53472
dpd,die_area_um2,54537.1
dpd,excepted_endpoints,4656
dpd,exceptions,23
dpd,hold_slack_ns,0.009617
dpd,max_delays_ns,0.909
dpd,multicycles,1
dpd,period_ns,0.909
dpd,power_mw,58.1852
dpd,setup_slack_ns,0.133642
dpd,synth_cells,32232
dpd,timed_endpoints,60332
dpd,wire_length_um,300449
