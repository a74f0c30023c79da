run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
01-trial-synthesis,4e8d135,synthesis,,,,,,81487,1060830,PIXEL_CYCLES 4 5 6 within 1%; 4 chosen
02-floorplan-placement,e4d71b9,placement,-0.096,-0.895,,0,,90353,1203069,density 0.70; read registers held at SRAM pins; overflow from a global route before the tree
