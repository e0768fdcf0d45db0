name,figure,value
kromeriz_pnc,bench_activity_from_ns,9802
kromeriz_pnc,bench_activity_to_ns,43597
kromeriz_pnc,bench_lanes,1
kromeriz_pnc,bench_ready_share_pct,75.6
kromeriz_pnc,bench_sweep_cycles,6336
kromeriz_pnc,bench_sweep_rate_pct,75.6
kromeriz_pnc,cell_area_um2,9340.39
kromeriz_pnc,core_area_um2,69610
kromeriz_pnc,die_area_um2,70764.2
kromeriz_pnc,excepted_endpoints,15874
kromeriz_pnc,exceptions,11
kromeriz_pnc,hold_slack_ns,0.014906
kromeriz_pnc,max_delays_ns,8.889
kromeriz_pnc,period_ns,0.889
kromeriz_pnc,power_mw,85.1721
kromeriz_pnc,setup_slack_ns,0.026131
kromeriz_pnc,sweep_lane_cycles,6336
kromeriz_pnc,sweep_rate_gap_pct,0
kromeriz_pnc,synth_cells,62454
kromeriz_pnc,timed_endpoints,48825
kromeriz_pnc,wire_length_um,425999
kromeriz_pnc-eco,bench_activity_from_ns,9802
kromeriz_pnc-eco,bench_activity_to_ns,43597
kromeriz_pnc-eco,bench_lanes,1
kromeriz_pnc-eco,bench_ready_share_pct,75.6
kromeriz_pnc-eco,bench_sweep_cycles,6336
kromeriz_pnc-eco,bench_sweep_rate_pct,75.6
kromeriz_pnc-eco,cell_area_um2,9348.81
kromeriz_pnc-eco,core_area_um2,69610
kromeriz_pnc-eco,die_area_um2,70764.2
kromeriz_pnc-eco,excepted_endpoints,4406
kromeriz_pnc-eco,exceptions,11
kromeriz_pnc-eco,hold_slack_ns,0.015008
kromeriz_pnc-eco,max_delays_ns,8.889
kromeriz_pnc-eco,period_ns,0.889
kromeriz_pnc-eco,power_mw,85.0319
kromeriz_pnc-eco,setup_slack_ns,0.020899
kromeriz_pnc-eco,sweep_lane_cycles,6336
kromeriz_pnc-eco,sweep_rate_gap_pct,0
kromeriz_pnc-eco,synth_cells,62163
kromeriz_pnc-eco,timed_endpoints,39225
kromeriz_pnc-eco,wire_length_um,454459
