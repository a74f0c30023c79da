run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
01-trial-synthesis,4e8d135,synthesis,,,,,,81487,1060830,PIXEL_CYCLES 4 5 6 within 1%; 4 chosen
