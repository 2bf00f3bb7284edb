run,label,stage,wns_ps,tns_ps,worst_hold_ps,overflow,drc,core_area_um2,cells
synthesis_nb2,NUM_BFLY 2,synthesis,,,,,,,61854
placement_nb2,NUM_BFLY 2,global placement,6.5,0,,0,,59182,63451
synthesis_nb1,NUM_BFLY 1,synthesis,,,,,,,57919
placement_nb1,NUM_BFLY 1,detailed placement,20.4,0,-14.8,0,,57440,
