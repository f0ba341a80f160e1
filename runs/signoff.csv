name,figure,value
ncp_rx,bench_bounced_switch_ps,21892
ncp_rx,bench_cycles,432783
ncp_rx,bench_decoder_cycles,462
ncp_rx,bench_extract_cycles,5467
ncp_rx,bench_input_stall_cycles,0
ncp_rx,bench_lanes,1
ncp_rx,bench_pointer_cycles,1348
ncp_rx,bench_reset_ready_cycles,11
ncp_rx,bench_scan_ready_cycles,8
ncp_rx,bench_switch_ps,10665
ncp_rx,cell_area_um2,16409.4
ncp_rx,core_area_um2,61966.2
ncp_rx,die_area_um2,63055.6
ncp_rx,excepted_endpoints,2532
ncp_rx,exceptions,24
ncp_rx,hold_slack_ns,0.00974
ncp_rx,lane_cycles,5467
ncp_rx,max_delays_ns,0.8
ncp_rx,period_ns,0.8138
ncp_rx,power_mw,40.6678
ncp_rx,setup_slack_ns,0.014115
ncp_rx,synth_cells,84572
ncp_rx,timed_endpoints,150167
ncp_rx,wire_length_um,776318
