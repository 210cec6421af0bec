name,figure,value
ofb_bank,bench_cycles,7555
ofb_bank,bench_drain_latency_max,6
ofb_bank,bench_drain_latency_spread,0
ofb_bank,bench_drain_rate,1
ofb_bank,bench_park_rate,2
ofb_bank,cell_area_um2,3168.12
ofb_bank,core_area_um2,11566
ofb_bank,die_area_um2,12059.4
ofb_bank,excepted_endpoints,0
ofb_bank,exceptions,2
ofb_bank,hold_slack_ns,0.012384
ofb_bank,period_ns,0.914
ofb_bank,power_mw,33.8764
ofb_bank,setup_slack_ns,0.005746
ofb_bank,synth_cells,14795
ofb_bank,timed_endpoints,15568
ofb_bank,wire_length_um,178613
ofb_top,bench_cycles,7555
ofb_top,bench_drain_latency_max,6
ofb_top,bench_drain_latency_spread,0
ofb_top,bench_drain_rate,1
ofb_top,bench_park_rate,2
ofb_top,cell_area_um2,17102.6
ofb_top,core_area_um2,188503
ofb_top,die_area_um2,192361
ofb_top,excepted_endpoints,296
ofb_top,exceptions,10
ofb_top,hold_slack_ns,0.001756
ofb_top,max_delays_ns,0.914
ofb_top,period_ns,0.914
ofb_top,power_mw,318.422
ofb_top,setup_slack_ns,0.007198
ofb_top,synth_cells,60076
ofb_top,timed_endpoints,76920
ofb_top,wire_length_um,2.05958e+06
