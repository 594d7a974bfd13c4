run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
lanes64_synth_derate_105,global placement,0.348,0.000,0.184,0,n/a,484717
lanes64_synth_derate_110,global placement,0.973,0.000,0.142,0,n/a,484358
lanes80_place,global placement,0.741,0.000,0.180,0,n/a,552550
cts_lanes64_trials,clock tree,-8.258,-8.258,-0.020,n/a,n/a,495016
cts_lanes80,clock tree,0.687,0.000,0.100,0,n/a,566780
route_timing,detailed route,-0.203,-0.737,0.431,0,0,n/a
route_lanes80,GDS,0.900,0.000,0.069,0,0,579020
cts_ff_attempts_inverter_pairs,GDS,0.839,0.000,0.074,0,0,577998
cts_ff_attempts_serpentine,routed DEF,0.900,0.000,0.063,0,n/a,579020
floorplan_fixed_outline,global placement,0.741,0.000,0.180,0,n/a,552550
route_channel_mouth,GDS,1.515,0.000,-0.009,0,0,572842
cts_regions_unbalanced,clock tree,n/a,n/a,n/a,n/a,n/a,n/a
cts_far_roots,clock tree,n/a,n/a,n/a,n/a,n/a,n/a
cts_padded_roots,GDS,0.897,0.000,n/a,0,0,n/a
cts_macro_buffers,GDS,0.867,0.000,n/a,0,0,n/a
cts_shift_muxes,GDS,0.899,0.000,0.129,0,0,n/a
cts_hub_stages,clock tree,n/a,n/a,n/a,n/a,n/a,n/a
cts_trunk_sizing,GDS,0.904,0.000,n/a,0,0,n/a
cts_routed_window,GDS,0.890,0.000,0.084,0,0,583258
sram_clock_drive,GDS,1.586,0.000,0.120,0,0,n/a
release_1_0,GDS,1.586,0.000,0.120,0,0,596002
cts_trunk_split,GDS,1.579,0.000,0.091,0,0,595970
sram_pin_slew,GDS,1.601,0.000,0.087,0,0,n/a
eco_switch_record,GDS,1.600,0.000,0.093,n/a,0,606666
release_1_1,GDS,1.600,0.000,0.087,0,0,594018
eco_switch_record_held,GDS,1.600,0.000,0.052,n/a,0,605000
release_1_2_eco,GDS,1.600,0.000,0.052,n/a,0,605000
eco_slew_repair_wire_values,GDS,1.61,n/a,n/a,n/a,0,n/a
eco_slew_repair_cells_held,GDS,1.61,n/a,n/a,n/a,0,n/a
eco_slew_repair_two_rounds,GDS,1.61,n/a,n/a,n/a,0,n/a
eco_slew_repair,GDS,1.608,0.000,0.055,n/a,0,606280
release_1_2,GDS,1.608,0.000,0.055,n/a,0,606281
area_recovery_before,GDS,1.702,0.000,0.126,0,0,605246
area_recovery_derate,global placement,1.549,0.000,0.275,n/a,n/a,578672
area_recovery_attempt1,GDS,1.334,0.000,0.109,0,0,606389
area_recovery_attempt2,GDS,1.300,0.000,0.120,0,0,599366
spare_cells_nearest_flops,clock tree (stopped),1.875,0.000,0.306,n/a,n/a,n/a
spare_cells_far_root,GDS,1.472,0.000,n/a,0,0,n/a
spare_cells_root_span,GDS,1.579,0.000,0.133,0,0,613292
spare_cells_wider_outline,clock tree (stopped),1.375,0.000,0.305,n/a,n/a,n/a
release_2_0,GDS,1.586,0.000,0.048,0,0,609396
eco_stratum,GDS,1.586,0.000,0.048,n/a,0,609396
release_2_1,GDS,1.586,0.000,0.048,n/a,0,609396
fold_2_1_synth,synthesis,0.040,n/a,n/a,n/a,n/a,481594
gating_synthesis,synthesis,0.007,n/a,n/a,n/a,n/a,455483
release_3_0,GDS,0.479,0.000,0.064,0,0,580744
grade_100_timing_3_0,GDS (release 3.0 at 10 ns),-3.938,-880.777,0.109,n/a,0,580744
grade_100_synthesis_3_0,GDS,0.630,0.000,0.044,n/a,0,n/a
lanes_restart_select,global placement,0.508,0.000,0.278,n/a,n/a,n/a
lanes_restart_clear,GDS,1.232,0.000,0.028,n/a,0,594810
release_4_0,GDS,1.232,0.000,0.028,0,0,594814
release_4_1,GDS,0.734,0.000,0.064,0,0,589193
release_4_2,GDS,0.844,0.000,0.073,0,0,595062
