name,figure,value
fdu_tile,bench_cycles,1625
fdu_tile,cell_area_um2,4829.46
fdu_tile,core_area_um2,8035.33
fdu_tile,die_area_um2,8427.24
fdu_tile,excepted_endpoints,0
fdu_tile,exceptions,1
fdu_tile,hold_slack_ns,0.009906
fdu_tile,period_ns,1
fdu_tile,power_mw,2.99433
fdu_tile,setup_slack_ns,0.027707
fdu_tile,synth_cells,33113
fdu_tile,timed_endpoints,18008
fdu_tile,wire_length_um,244917
fdu_top,bench_cycles,17641
fdu_top,bench_records_per_kcycle,499
fdu_top,bench_ring_latency_cycles,4
fdu_top,cell_area_um2,3217.88
fdu_top,core_area_um2,173542
fdu_top,die_area_um2,175457
fdu_top,excepted_endpoints,256
fdu_top,exceptions,13
fdu_top,hold_slack_ns,0.002132
fdu_top,max_delays_ns,1
fdu_top,period_ns,1
fdu_top,power_mw,85.5766
fdu_top,setup_slack_ns,0.005837
fdu_top,synth_cells,11743
fdu_top,timed_endpoints,24658
fdu_top,wire_length_um,586358
