stage,level,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
synth,dedup_engine,-11,,,,,30177,89866,72ce570,first synthesis of the full RTL; estimate with wires
