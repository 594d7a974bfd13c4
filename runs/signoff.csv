name,figure,value
iasi_ribs,bench_lanes,80
iasi_ribs,bench_round_cycles,37896
iasi_ribs,cell_area_um2,580744
iasi_ribs,core_area_um2,2.83228e+06
iasi_ribs,die_area_um2,3.0148e+06
iasi_ribs,die_aspect_tall,0.745046
iasi_ribs,die_aspect_wide,1.3422
iasi_ribs,excepted_endpoints,594
iasi_ribs,exceptions,23
iasi_ribs,hold_slack_ns,0.0644
iasi_ribs,max_delays_ns,57.5
iasi_ribs,period_ns,12.5
iasi_ribs,power_mw,70.7416
iasi_ribs,round_cycle_margin,1016
iasi_ribs,setup_slack_ns,0.478559
iasi_ribs,synth_cells,35497
iasi_ribs,timed_endpoints,68165
iasi_ribs,wire_length_um,1.99888e+06
iasi_ribs_eco,bench_lanes,80
iasi_ribs_eco,bench_round_cycles,37896
iasi_ribs_eco,cell_area_um2,609396
iasi_ribs_eco,core_area_um2,2.83228e+06
iasi_ribs_eco,die_area_um2,3.0148e+06
iasi_ribs_eco,die_aspect_tall,0.745046
iasi_ribs_eco,die_aspect_wide,1.3422
iasi_ribs_eco,excepted_endpoints,594
iasi_ribs_eco,exceptions,23
iasi_ribs_eco,hold_slack_ns,0.048391
iasi_ribs_eco,max_delays_ns,57.5
iasi_ribs_eco,period_ns,12.5
iasi_ribs_eco,power_mw,76.6482
iasi_ribs_eco,round_cycle_margin,1016
iasi_ribs_eco,setup_slack_ns,1.58633
iasi_ribs_eco,synth_cells,39241
iasi_ribs_eco,timed_endpoints,67940
iasi_ribs_eco,wire_length_um,2.14185e+06
