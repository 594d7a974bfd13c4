run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
lanes64_synth_derate_105,global placement,0.348,0.000,0.184,0,n/a,484717
lanes64_synth_derate_110,global placement,0.973,0.000,0.142,0,n/a,484358
lanes80_place,global placement,0.741,0.000,0.180,0,n/a,552550
