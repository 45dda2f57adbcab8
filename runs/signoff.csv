name,figure,value
fdu_tile,bench_cycles,1625
fdu_tile,cell_area_um2,4745.12
fdu_tile,core_area_um2,8035.33
fdu_tile,die_area_um2,8427.24
fdu_tile,excepted_endpoints,0
fdu_tile,exceptions,2
fdu_tile,hold_slack_ns,0.002963
fdu_tile,period_ns,1
fdu_tile,power_mw,2.3849
fdu_tile,setup_slack_ns,-0.059347
fdu_tile,synth_cells,32609
fdu_tile,timed_endpoints,13974
fdu_tile,wire_length_um,229464
