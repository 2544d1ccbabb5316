run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells
r01_first_synthesis,uncommitted,synth,,,,,,13214,52034
r02_first_placement,uncommitted,placed,0.2,0.0,-25.7,0,,13528,58259
r03_make_flow,uncommitted,placed,20.4,0.0,-25.6,0,,13857,61668
r04_placed_checks,uncommitted,placed,1.2,0.0,-25.7,0,,13862,61919
r05_lane_pin_layer,uncommitted,placed,0.1,0.0,-25.7,0,,13910,62320
r10_window_depth,bb2eb11,placed,49.3,0.0,-25.7,0,,12790,54396
