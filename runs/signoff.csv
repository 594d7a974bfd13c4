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
