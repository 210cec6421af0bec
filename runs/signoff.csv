name,figure,value
ofb_bank,bench_cycles,4540
ofb_bank,bench_drain_latency_max,6
ofb_bank,bench_drain_latency_spread,0
ofb_bank,bench_drain_rate,1
ofb_bank,bench_park_rate,2
ofb_bank,cell_area_um2,3174.33
ofb_bank,core_area_um2,11566
ofb_bank,die_area_um2,12059.4
ofb_bank,excepted_endpoints,0
ofb_bank,exceptions,2
ofb_bank,hold_slack_ns,0.015916
ofb_bank,period_ns,0.914
ofb_bank,power_mw,33.5534
ofb_bank,setup_slack_ns,0.076991
ofb_bank,synth_cells,14701
ofb_bank,timed_endpoints,15436
ofb_bank,wire_length_um,180410
