run,stage,synthesized_cells,placed_instances,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,core_um2,note
place_01a,detailed placement,51766,,56.9,-0.829,-51.47,-0.668,0.0996,not routed,3028400,first placement of the full RTL; no timing repair after placement
place_01b,detailed placement,51766,,,-1.396,-81.94,-0.670,,not routed,,as place_01a with the synthesis buffers removed before placement; rejected
place_01c,detailed placement,46601,53014,57.5,0.379,0.000,-0.669,0.0996,not routed,3028400,setup repair after detailed placement; hold left to the clock tree
