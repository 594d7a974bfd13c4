name,figure,value
iasi_ribs,bench_lanes,80
iasi_ribs,bench_round_cycles,37896
iasi_ribs,cell_area_um2,595062
iasi_ribs,core_area_um2,2.83228e+06
iasi_ribs,die_area_um2,3.0148e+06
iasi_ribs,die_aspect_tall,0.745046
iasi_ribs,die_aspect_wide,1.3422
iasi_ribs,excepted_endpoints,596
iasi_ribs,exceptions,23
iasi_ribs,hold_slack_ns,0.073436
iasi_ribs,max_delays_ns,57.5
iasi_ribs,period_ns,12.5
iasi_ribs,power_mw,72.6304
iasi_ribs,round_cycle_margin,1016
iasi_ribs,setup_slack_ns,2.63763
iasi_ribs,synth_cells,37555
iasi_ribs,timed_endpoints,68706
iasi_ribs,wire_length_um,2.17978e+06
iasi_ribs_100,bench_lanes,80
iasi_ribs_100,bench_round_cycles,37894
iasi_ribs_100,cell_area_um2,595062
iasi_ribs_100,core_area_um2,2.83228e+06
iasi_ribs_100,die_area_um2,3.0148e+06
iasi_ribs_100,die_aspect_tall,0.745046
iasi_ribs_100,die_aspect_wide,1.3422
iasi_ribs_100,excepted_endpoints,596
iasi_ribs_100,exceptions,23
iasi_ribs_100,hold_slack_ns,0.073436
iasi_ribs_100,max_delays_ns,30
iasi_ribs_100,period_ns,10
iasi_ribs_100,power_mw,88.4841
iasi_ribs_100,round_cycle_margin,1018
iasi_ribs_100,setup_slack_ns,0.843802
iasi_ribs_100,synth_cells,37555
iasi_ribs_100,timed_endpoints,68706
iasi_ribs_100,wire_length_um,2.17978e+06
