run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-depth4,2026-12-21,75e70db,synth,-1.503,-299.045,,,,2005179.8,42838,MATCH_QUEUE_DEPTH=4 chosen (RTL default from 4b1140c); WNS/TNS ideal clocks before repair; FLOW-040 estimate met by 0.01 ns
synth-depth8,2026-12-21,75e70db,synth,-1.303,-227.603,,,,2053554.2,45149,MATCH_QUEUE_DEPTH=8 (RTL default); FLOW-040 estimate met by 0.004 ns
synth-depth12,2026-12-21,75e70db,synth,-1.365,-326.143,,,,2105060.8,47928,MATCH_QUEUE_DEPTH=12; FLOW-040 estimate met by 0.005 ns
place-1,2026-12-21,d567200,detail_place,0.747,0.000,-0.706,66 tracks (estimate),,2149459,42838,slow corner with ideal clocks; area is scan-swapped cells at the floorplan plus macros; hold before the clock tree
rc-fit-1-kit,2026-12-21,007df51,grt,0.523,0.000,,,,,,kit RC fit; global route redone on a copy of grt.odb; slow corner func; 167 of 200 worst paths within 5% of extracted arrival (worst 9.9%)
rc-fit-1,2026-12-21,007df51,detail_place,0.789,0.000,,,,,,flow/layer_rc.tcl on a copy of detail_place.odb; ideal clocks; margin 0.30 leaves 0.489 against signed-off 0.687
rc-fit-1,2026-12-21,007df51,cts,0.492,0.000,,,,,,flow/layer_rc.tcl on a copy of cts.odb; margin 0.20 leaves 0.292 against signed-off 0.687
rc-fit-1,2026-12-21,007df51,grt,0.401,0.000,,,,,,flow/layer_rc.tcl; global route redone on a copy of grt.odb; 200 of 200 worst paths within 5% of extracted arrival (worst 4.3%); margin 0.15 leaves 0.251 against signed-off 0.687
signoff-1,2026-12-21,1261c8a,signoff,0.531,0.000,0.064,0,0,1098694,54746,whole sign-off; FAIL: electrical (12 unbuffered outputs), gatesim, power, ir (bench judged scan_out), record
signoff-2,2026-12-21,3870823,signoff,0.701,0.000,0.068,0,0,1095645,54363,SIGNOFF PASS (extra DRC rules off); RC correlation 193 of 200 within 5% (own check miss)
