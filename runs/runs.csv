stage,level,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
synth,dedup_engine,1,0,,,,20862,28312,10395e7,stand-in netlist; synthesis estimate
place,dedup_engine,5.8,0,9.3,0.099,,22218,37354,10395e7,stand-in netlist; LVT only; ideal clocks; gpl overflow
synth,dedup_top,-41.5,-17874.7,,,,92318,36336,10395e7,real top RTL; engine as black box on stand-in views; before repair
place,dedup_top,-347.4,-9347.9,29.2,,,172282,50004,10395e7,scan ports timed at 271 ps; chains up to 3400 flops (trial); area with engines
place,dedup_top,45.0,0,31.2,,,172282,50004,10395e7,scan ports with hold checks only; chains up to 3400 flops (trial); area with engines
