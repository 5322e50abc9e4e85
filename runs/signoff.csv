name,figure,value
iseran_fec,bench_host_latency_cycles,2
iseran_fec,bench_rebuild_cycles_per_fragment,63.5
iseran_fec,bench_rebuild_lanes,16
iseran_fec,bench_rx_beats_per_cycle,1
iseran_fec,bench_rx_latency_cycles,2
iseran_fec,bench_tx_beats_per_cycle,1
iseran_fec,bench_tx_latency_cycles,3
iseran_fec,cell_area_um2,9300.29
iseran_fec,core_area_um2,38292.1
iseran_fec,die_area_um2,39939.7
iseran_fec,excepted_endpoints,6168
iseran_fec,exceptions,9
iseran_fec,hold_slack_ns,0.0008
iseran_fec,max_delays_ns,14
iseran_fec,period_ns,1
iseran_fec,power_mw,70.7682
iseran_fec,rebuild_lane_cycles_per_fragment,1016
iseran_fec,setup_slack_ns,0.025075
iseran_fec,synth_cells,56647
iseran_fec,timed_endpoints,46358
iseran_fec,wire_length_um,842456
iseran_fec_eco,bench_host_latency_cycles,2
iseran_fec_eco,bench_rebuild_cycles_per_fragment,63.5
iseran_fec_eco,bench_rebuild_lanes,16
iseran_fec_eco,bench_rx_beats_per_cycle,1
iseran_fec_eco,bench_rx_latency_cycles,2
iseran_fec_eco,bench_tx_beats_per_cycle,1
iseran_fec_eco,bench_tx_latency_cycles,3
iseran_fec_eco,cell_area_um2,9300.29
iseran_fec_eco,core_area_um2,38292.1
iseran_fec_eco,die_area_um2,39939.7
iseran_fec_eco,excepted_endpoints,6168
iseran_fec_eco,exceptions,9
iseran_fec_eco,hold_slack_ns,0.0008
iseran_fec_eco,max_delays_ns,14
iseran_fec_eco,period_ns,1
iseran_fec_eco,power_mw,70.7682
iseran_fec_eco,rebuild_lane_cycles_per_fragment,1016
iseran_fec_eco,setup_slack_ns,0.025075
iseran_fec_eco,synth_cells,56647
iseran_fec_eco,timed_endpoints,46358
iseran_fec_eco,wire_length_um,842461
