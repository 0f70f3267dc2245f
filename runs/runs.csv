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
rc-fit-2,2026-12-21,425f7f0,final,0.375,0.000,0.062,,,,,make finish with the fragment rule and the corrected via resistance; flow timing at the slow corner and hold at the fast corner; flow/layer_rc.tcl fitted from its DEF and SPEF (committed in ae2ac3c); 200 of 200 worst paths within 5% with the interim table (worst 3.90%)
signoff-3,2026-12-21,ae2ac3c,signoff,0.659,0.000,0.053,,0,1091140,,make signoff from a clean clone on an earlier machine; SIGNOFF PASS; own check scan-sim failed (chain lengths held as constants); RC correlation 200 of 200 (worst 2.54%)
bench-1,2026-12-21,cdf01d6,bench,,,,,,,,signoff --only lock design bench coverage mutants: pass in 285 s; twelve runs 32.6 s in Verilator; lines 98.6% branches 98.1%; mutants 27 of 30 and 17 of 20
signoff-4,2026-12-21,43701e1,signoff,0.659,0.000,0.053,0,0,1091138,54516,make signoff from a clean clone; SIGNOFF PASS and every own check passes; global route 5 tracks over the adjusted capacity; RC correlation 200 of 200 (worst 2.54%)
signoff-5,2026-12-21,5bbaf9d,signoff,0.659,0.000,0.053,0,0,1091138,54516,closing run: make signoff from a clean clone in 1639 s; SIGNOFF PASS and every own check passes; final DEF and GDS identical to signoff-4; RC correlation 200 of 200 (worst 2.54%); margins place 0.488 cts 0.349 grt 0.253 net against 0.659
drc-extra-1,2026-12-21,3870823,drc,,,,,0,,,kit's extra DRC rules on the GDS of signoff-2: PASS in 3291 s
drc-extra-2,2026-12-21,5bbaf9d,drc,,,,,0,,,kit's extra DRC rules on the GDS of signoff-5: PASS in 3169 s; 862 rules; density not checked
release-1,2026-12-21,5bbaf9d,signoff,0.659,0.000,0.053,0,0,1091138,54516,signoff --release on the build of signoff-5: SIGNOFF PASS with 30 checks including record; nothing pending
