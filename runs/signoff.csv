name,figure,value
sundress_rre,bench_pwb_latency_cycles,2
sundress_rre,bench_request_latency_cycles,10
sundress_rre,bench_rx_beats_pct,96.9
sundress_rre,bench_tx_beats_pct,98
sundress_rre,cell_area_um2,26673.7
sundress_rre,core_area_um2,77279.1
sundress_rre,die_area_um2,79750.7
sundress_rre,excepted_endpoints,312
sundress_rre,exceptions,17
sundress_rre,hold_slack_ns,-0.135886
sundress_rre,max_delays_ns,1.185
sundress_rre,period_ns,1.18518
sundress_rre,power_mw,138.879
sundress_rre,setup_slack_ns,-0.458856
sundress_rre,synth_cells,157686
sundress_rre,timed_endpoints,126407
sundress_rre,wire_length_um,2.00614e+06
