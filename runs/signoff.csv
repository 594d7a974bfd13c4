name,figure,value
iasi_ribs,bench_lanes,80
iasi_ribs,bench_round_cycles,37896
iasi_ribs,cell_area_um2,594018
iasi_ribs,core_area_um2,2.79242e+06
iasi_ribs,die_area_um2,2.97343e+06
iasi_ribs,die_aspect_tall,0.755411
iasi_ribs,die_aspect_wide,1.32378
iasi_ribs,excepted_endpoints,594
iasi_ribs,exceptions,23
iasi_ribs,hold_slack_ns,0.087067
iasi_ribs,max_delays_ns,57.5
iasi_ribs,period_ns,12.5
iasi_ribs,power_mw,74.5359
iasi_ribs,round_cycle_margin,1016
iasi_ribs,setup_slack_ns,1.60048
iasi_ribs,synth_cells,39319
iasi_ribs,timed_endpoints,66528
iasi_ribs,wire_length_um,2.03038e+06
iasi_ribs_eco,bench_lanes,80
iasi_ribs_eco,bench_round_cycles,37896
iasi_ribs_eco,cell_area_um2,605000
iasi_ribs_eco,core_area_um2,2.79242e+06
iasi_ribs_eco,die_area_um2,2.97343e+06
iasi_ribs_eco,die_aspect_tall,0.755411
iasi_ribs_eco,die_aspect_wide,1.32378
iasi_ribs_eco,excepted_endpoints,594
iasi_ribs_eco,exceptions,23
iasi_ribs_eco,hold_slack_ns,0.051905
iasi_ribs_eco,max_delays_ns,57.5
iasi_ribs_eco,period_ns,12.5
iasi_ribs_eco,power_mw,75.1661
iasi_ribs_eco,round_cycle_margin,1016
iasi_ribs_eco,setup_slack_ns,1.60013
iasi_ribs_eco,synth_cells,39788
iasi_ribs_eco,timed_endpoints,67620
iasi_ribs_eco,wire_length_um,2.24719e+06
