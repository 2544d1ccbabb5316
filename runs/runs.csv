run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells
r01_first_synthesis,uncommitted,synth,,,,,,13214,52034
r02_first_placement,uncommitted,placed,0.2,0.0,-25.7,0,,13528,58259
r03_make_flow,uncommitted,placed,20.4,0.0,-25.6,0,,13857,61668
r04_placed_checks,uncommitted,placed,1.2,0.0,-25.7,0,,13862,61919
r05_lane_pin_layer,uncommitted,placed,0.1,0.0,-25.7,0,,13910,62320
r10_window_depth,bb2eb11,placed,49.3,0.0,-25.7,0,,12790,54396
r06_scan_insertion,uncommitted,scan,-121.2,-6976.1,-17.4,,,14664,
r07_clock_trees,uncommitted,cts,1.4,0.0,13.5,,,16001,
r08_chain_order,uncommitted,global_route,9.4,0.0,9.2,0,,16010,
r09_notch_pin_access,uncommitted,routed,3.4,0.0,5.7,0,0,16010,
r12_passing_reads,d454299,bench,,,,,,,
r11_route_and_repair,uncommitted,final,3.4,0.0,5.7,0,0,16010,67445
r13_first_signoff,d454299,final,16.1,0.0,3.7,0,0,8578,60610
r14_window_depth_eight,6528612,synth,,,,,,12442,47915
r15_whole_signoff,6528612,final,20.1,0.0,4.3,0,0,8361,59498
r16_closure,c9a3c4b,final,23.1,0.0,15.4,0,0,8546,61212
r17_release,34adad3,final,23.1,0.0,15.4,0,0,8546,61212
r19_eco1,c8c0875,routed,-14.8,-20.6,15.3,0,0,,
r20_eco1_layout,e3b5188,final,24.9,0.0,13.1,0,0,8659,62217
r21_eco1_clone,e3b5188,final,24.9,0.0,13.1,0,0,8659,62217
r22_eco1_clock_wires,62e98fd,final,34.3,0.0,15.0,0,0,8655,62185
r23_eco1_clone,f78367a,final,34.3,0.0,15.0,0,0,8655,62185
r24_own_check_parasitics,54fa056,final,34.3,0.0,15.0,0,0,8655,62185
r25_eco1_clone,54fa056,final,34.3,0.0,15.0,0,0,8655,62185
r26_clock_tuning,a617ead,final,34.3,0.0,15.0,0,0,8655,62185
r27_eco1_clone,a617ead,final,34.3,0.0,15.0,0,0,8655,62185
r28_eco1_scan,efbc355,final,24.3,0.0,13.5,0,0,8663,62234
r30_eco1_clone,88d022e,final,24.3,0.0,13.5,0,0,8663,62234
r31_reset_repair,cef391c,final,39.1,0.0,17.0,0,0,8713,62678
r32_clone,58fb18a,final,39.1,0.0,17.0,0,0,8713,62678
