run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synthesis_first,synthesis,0.07,0,,,,532624,estimate of the layout; cells 33427
placement_first_try,global placement,,,,0.097,,,detailed placement failed on 172 sequencer cells
placement_first,detailed placement,1.050,0,-0.612,0.095,,640781,ideal clocks after setup repair; -0.157 ns before it
