name,figure,value
cng_port,bench_latency_cycles,12
cng_port,bench_port_gbps,807.7
cng_port,cell_area_um2,4962.65
cng_port,core_area_um2,9673.36
cng_port,die_area_um2,10265.1
cng_port,excepted_endpoints,5694
cng_port,exceptions,7
cng_port,hold_slack_ns,0.001532
cng_port,max_delays_ns,10.9412
cng_port,period_ns,0.941176
cng_port,power_mw,22.4611
cng_port,setup_slack_ns,0.016053
cng_port,synth_cells,29825
cng_port,timed_endpoints,25042
cng_port,wire_length_um,202993
cng_port_eco,bench_latency_cycles,12
cng_port_eco,bench_port_gbps,807.7
cng_port_eco,cell_area_um2,4977.16
cng_port_eco,core_area_um2,9673.36
cng_port_eco,die_area_um2,10265.1
cng_port_eco,eco_cells_changed,154
cng_port_eco,excepted_endpoints,5694
cng_port_eco,exceptions,7
cng_port_eco,hold_slack_ns,0.006859
cng_port_eco,max_delays_ns,10.9412
cng_port_eco,period_ns,0.941176
cng_port_eco,power_mw,22.5164
cng_port_eco,setup_slack_ns,0.015735
cng_port_eco,synth_cells,29825
cng_port_eco,timed_endpoints,25042
cng_port_eco,wire_length_um,203116
cng_port_meco,bench_latency_cycles,12
cng_port_meco,bench_port_gbps,807.7
cng_port_meco,cell_area_um2,4977.16
cng_port_meco,core_area_um2,9673.36
cng_port_meco,die_area_um2,10265.1
cng_port_meco,excepted_endpoints,5694
cng_port_meco,exceptions,7
cng_port_meco,hold_slack_ns,0.006854
cng_port_meco,max_delays_ns,10.9412
cng_port_meco,meco_cells_changed,0
cng_port_meco,period_ns,0.941176
cng_port_meco,power_mw,22.5168
cng_port_meco,setup_slack_ns,0.015735
cng_port_meco,synth_cells,30670
cng_port_meco,timed_endpoints,25044
cng_port_meco,wire_length_um,203300
cng_top,bench_latency_cycles,12
cng_top,bench_port_gbps,807.7
cng_top,cell_area_um2,4962.84
cng_top,core_area_um2,103447
cng_top,die_area_um2,103623
cng_top,excepted_endpoints,1160
cng_top,exceptions,11
cng_top,hold_slack_ns,0.010648
cng_top,max_delays_ns,10.9412
cng_top,period_ns,0.941176
cng_top,power_mw,183.018
cng_top,setup_slack_ns,0.026336
cng_top,synth_cells,18929
cng_top,timed_endpoints,39552
cng_top,wire_length_um,431936
cng_top_eco,bench_latency_cycles,12
cng_top_eco,bench_port_gbps,807.7
cng_top_eco,cell_area_um2,4967.46
cng_top_eco,core_area_um2,103447
cng_top_eco,die_area_um2,103623
cng_top_eco,eco_cells_changed,55
cng_top_eco,excepted_endpoints,1160
cng_top_eco,exceptions,11
cng_top_eco,hold_slack_ns,0.010633
cng_top_eco,max_delays_ns,10.9412
cng_top_eco,period_ns,0.941176
cng_top_eco,power_mw,183.496
cng_top_eco,setup_slack_ns,0.062096
cng_top_eco,synth_cells,18929
cng_top_eco,timed_endpoints,39552
cng_top_eco,wire_length_um,431763
