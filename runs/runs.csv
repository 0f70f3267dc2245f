run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-depth4,2026-12-21,75e70db,synth,-1.503,-299.045,,,,2005179.8,42838,MATCH_QUEUE_DEPTH=4 chosen (RTL default from 4b1140c); WNS/TNS ideal clocks before repair; FLOW-040 estimate met by 0.01 ns
synth-depth8,2026-12-21,75e70db,synth,-1.303,-227.603,,,,2053554.2,45149,MATCH_QUEUE_DEPTH=8 (RTL default); FLOW-040 estimate met by 0.004 ns
synth-depth12,2026-12-21,75e70db,synth,-1.365,-326.143,,,,2105060.8,47928,MATCH_QUEUE_DEPTH=12; FLOW-040 estimate met by 0.005 ns
place-1,2026-12-21,d567200,detail_place,0.747,0.000,-0.706,66 tracks (estimate),,2149459,42838,slow corner with ideal clocks; area is scan-swapped cells at the floorplan plus macros; hold before the clock tree
rc-fit-1-kit,2026-12-21,007df51,grt,0.523,0.000,,,,,,kit RC fit; global route redone on a copy of grt.odb; slow corner func; 167 of 200 worst paths within 5% of extracted arrival (worst 9.9%)
rc-fit-1,2026-12-21,007df51,detail_place,0.789,0.000,,,,,,flow/layer_rc.tcl on a copy of detail_place.odb; ideal clocks; margin 0.30 leaves 0.489 against signed-off 0.687
rc-fit-1,2026-12-21,007df51,cts,0.492,0.000,,,,,,flow/layer_rc.tcl on a copy of cts.odb; margin 0.20 leaves 0.292 against signed-off 0.687
rc-fit-1,2026-12-21,007df51,grt,0.401,0.000,,,,,,flow/layer_rc.tcl; global route redone on a copy of grt.odb; 200 of 200 worst paths within 5% of extracted arrival (worst 4.3%); margin 0.15 leaves 0.251 against signed-off 0.687
signoff-1,2026-12-21,1261c8a,signoff,0.531,0.000,0.064,0,0,1098694,54746,"whole sign-off; FAIL: electrical (12 unbuffered outputs), gatesim, power, ir (bench judged scan_out), record"
signoff-2,2026-12-21,3870823,signoff,0.701,0.000,0.068,0,0,1095645,54363,SIGNOFF PASS (extra DRC rules off); RC correlation 193 of 200 within 5% (own check miss)
rc-fit-2,2026-12-21,425f7f0,final,0.375,0.000,0.062,,,,,make finish with the fragment rule and the corrected via resistance; flow timing at the slow corner and hold at the fast corner; flow/layer_rc.tcl fitted from its DEF and SPEF (committed in ae2ac3c); 200 of 200 worst paths within 5% with the interim table (worst 3.90%)
signoff-3,2026-12-21,ae2ac3c,signoff,0.659,0.000,0.053,,0,1091140,,make signoff from a clean clone on an earlier machine; SIGNOFF PASS; own check scan-sim failed (chain lengths held as constants); RC correlation 200 of 200 (worst 2.54%)
bench-1,2026-12-21,cdf01d6,bench,,,,,,,,signoff --only lock design bench coverage mutants: pass in 285 s; twelve runs 32.6 s in Verilator; lines 98.6% branches 98.1%; mutants 27 of 30 and 17 of 20
signoff-4,2026-12-21,43701e1,signoff,0.659,0.000,0.053,0,0,1091138,54516,make signoff from a clean clone; SIGNOFF PASS and every own check passes; global route 5 tracks over the adjusted capacity; RC correlation 200 of 200 (worst 2.54%)
signoff-5,2026-12-21,5bbaf9d,signoff,0.659,0.000,0.053,0,0,1091138,54516,closing run: make signoff from a clean clone in 1639 s; SIGNOFF PASS and every own check passes; final DEF and GDS identical to signoff-4; RC correlation 200 of 200 (worst 2.54%); margins place 0.488 cts 0.349 grt 0.253 net against 0.659
drc-extra-1,2026-12-21,3870823,drc,,,,,0,,,kit's extra DRC rules on the GDS of signoff-2: PASS in 3291 s
drc-extra-2,2026-12-21,5bbaf9d,drc,,,,,0,,,kit's extra DRC rules on the GDS of signoff-5: PASS in 3169 s; 862 rules; density not checked
release-1,2026-12-21,5bbaf9d,signoff,0.659,0.000,0.053,0,0,1091138,54516,signoff --release on the build of signoff-5: SIGNOFF PASS with 30 checks including record; nothing pending
timer-1,2026-12-22,1345a31,final,0.242,0.000,0.032,,,,,ECO timing set-up on the release 1.0 database against signoff-5: worst 100 setup endpoints (slow) within 1.5 ps and worst 100 hold endpoints (fast) within 0.4 ps; the flow's final timing step was 438 ps off; both bad cases fail
handoff-3,2026-12-22,172a4f0,handoff,,,,,,,,views of the release 1.0 database with the arcs of tick_1ms rst_core_n and rst_pt_n no easier than the block (the 1.0 arcs were 0.30 to 1.69 ns easier); read-back passes with the three ports compared; three bad cases fail
tree-1,2026-12-22,1345a31,final,,,,,,,,clock paths of the worst flow path traced: the two registers split at the root; 0.396 ns of launch-capture difference; analysis only
margin-place-1,2026-12-22,1345a31,place,0.788,,,,,,,placement margin check repeated on the release 1.0 build: 94 endpoints over the margin named by group (port buffers 72; gate enables 4; register paths 17; tick synchronizer 1); none an SRAM path
eco-1,2026-12-22,22a6e1a,eco,,,,,,,,wildcard change alone; cones by structure: 5834 register inputs and 25916 cells; by proof 10 inputs; with polarity folded 961 cells; no repair: flow setup -3.257 ns on 10 endpoints (flow scripts not yet committed)
eco-2,2026-12-22,22a6e1a,eco,-0.252,,,,0,,,wildcard change alone; three repair rounds of default effort on extracted parasitics; stopped 0.252 ns short on 3 endpoints (flow scripts not yet committed)
eco-3,2026-12-22,22a6e1a,eco,0.645,,,,0,,,wildcard change alone; repair at high effort: setup met in one round with 923 cells added (flow scripts not yet committed)
eco-4,2026-12-22,22a6e1a,eco,-1.938,,,,0,,,both changes with the first counter form: 1854 cone cells; announce_counted 38 gates deep missed by 1.94 ns after repair; frozen trial cells_moved 247 (start cells shifted by the repair) (flow scripts not yet committed)
eco-5,2026-12-22,1b7f042,eco,0.652,,0.053,,0,,,both changes with the second counter form; setup and hold met; the ECO netlist differed from the changed netlist at five inputs of u_checker.stage[0] (layout nets taken by driver name); its sign-off run was stopped
eco-6,2026-12-22,846f5c7,eco,0.653,,0.069,,0,,,both changes; 1137 cone cells and 2 registers added; 400 gates out; 2604 nets touched; repair 559 cells; hold repair 58 delay cells also on 1.0 paths that met hold; netlist equals the changed netlist but scan_out and the changed RTL by proof
rebuild-1,2026-12-22,846f5c7,final,0.242,0.000,0.032,,0,,,release 1.0 rebuilt from a fresh clone by make signoff: final DEF sha256 f3fc718c32345d69... and GDS c2ef7bd7464467... equal the release's; SIGNOFF PASS 29 checks and every own check passed; the ECO part of the run was stopped for the hold change
signoff-eco-1,2026-12-22,846f5c7,signoff,0.654,0.000,0.063,,0,1104498,55870,signoff run signoff/ddsfw_eco.toml --record on the build of eco-6: SIGNOFF PASS 30 checks; frozen 0 changes; cells added 1754 removed 400 moved 0 resized 0 nets rerouted 4416; 1966 s
eco-7,2026-12-22,3370dcc,eco,0.653,,0.053,,0,,,as eco-6 with the hold repair run only on a miss: no hold repair; 1696 cells added with the setup repair; netlist equal to the changed netlist but scan_out and to the changed RTL by proof
signoff-eco-2,2026-12-22,3370dcc,signoff,0.654,0.000,0.053,,0,1103966,55812,signoff run signoff/ddsfw_eco.toml --record on the build of eco-7: SIGNOFF PASS 30 checks incl. frozen (0 changes) and goals (cells added 1696 removed 400 moved 0 resized 0 nets rerouted 4281); 2029 s
ci-3,2026-12-22,3370dcc,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: pass in 625 s with a sign-off run sharing the machine
release-eco-1,2026-12-22,99d8f1d,signoff,0.654,0.000,0.053,,0,1103966,55812,signoff run signoff/ddsfw_eco.toml --release on the build of eco-7 with its own out folder: SIGNOFF PASS with 31 checks including record; nothing pending; 2108 s
user-1,2026-12-22,0fc6fa5,signoff,0.654,0.000,0.053,,0,1103966,55812,make eco-signoff from a fresh clone as the README says: 1.0 DEF f3fc718c as released; ECO DEF and GDS equal to eco-7; SIGNOFF PASS 30 checks; own checks stopped on a missing folder of eco-bench-old; after the fix (cb53b30) make eco-checks passed on that build
ci-4,2026-12-22,cb53b30,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: pass in 298 s
rebuild-2,2026-12-22,af744d9,final,0.242,0.000,0.032,,0,,,make finish and make eco in a worktree of af744d9 from clean in 6 min: 1.0 DEF f3fc718c... GDS c2ef7bd7... and 1.1 DEF 39be12c5... GDS d2d441e1... equal the released files (full sha256 in runs/release_rebuild_2.rst)
signoff-rel-1,2026-12-22,9521a50,signoff,0.659,0.000,0.053,0,0,1091138,54516,make signoff-1.0: sign-off of the 1.0 worktree build from the root without --record: SIGNOFF PASS 30 checks incl. record; every own check of 1.0 passed
signoff-rel-2,2026-12-22,9521a50,signoff,0.654,0.000,0.053,,0,1103966,55812,make eco-signoff: sign-off of the 1.1 worktree build from the root without --record: SIGNOFF PASS 31 checks incl. frozen and record; every own check of 1.1 passed
drc-extra-3,2026-12-22,9521a50,drc,,,,,0,,,kit's extra DRC rules on the GDS of release 1.1 (make drc-extra-1.1): PASS in 3318 s; density not checked
trial-1,2026-12-22,9521a50,place,0.141,0.000,,,,2010234,43090,release 1.1 RTL at 7.5 ns: first synthesis and placement on the designed floorplan; worst endpoints the SRAM read registers (no clock lead at placement); kit Liberty
trial-2,2026-12-22,b4b80d3,route,0.341,0.000,0.074,,0,,,port buffers before global placement and planned clock offsets: placed worst +0.335 (verdict tready to credit_ok); SRAM reads +0.945; routed figure from the router's timer
rtl-hash-1,2026-12-22,f6452b4,grt,-2.041,-38.593,,3523,,2038621,45232,name-hash CRC as one flat matrix per byte count: extractor family +0.867 at placement (from +0.429) but placed global-route overflow 3523 tracks (from 54) and the global-route stage stopped on a detoured XOR net; mutants 26 of 30; not adopted and never committed (runs/speed_grade_trials.rst)
trial-4,2026-12-22,688e665,final,-0.071,-0.822,0.192,,0,,,clock group of 121 hash registers; the tree builder copied the group buffer 15 times and the worst pair split at the root; intermediate hash RTL
trial-5,2026-12-22,688e665,final,0.001,0.000,0.118,,0,,,group buffer copies barred (-no_gate_clones); the group arrived 0.2 ns ahead and the delayed word outside it launched late; intermediate hash RTL
base11,2026-12-22,1eb6b25,final,0.230,0.000,0.169,1,0,,,release 1.1 RTL with the grade's flow (group of 186 incl. the delayed word): placed +0.339; final +0.230 with the kit Liberty; sign-off --only slack clocks electrical +0.502 setup +0.046 hold pass; kit-timing +0.2305; margins and RC correlation (worst 4.26%) pass
exp-clk-1,2026-12-22,550738b,final,0.230,0.000,0.169,1,0,,,clock wire resistance of the estimate halved: tree and routed layout identical to base11 (the tree builder does not read the estimate); routed register arrivals 0.093 ns earlier than the tree stage estimated (sd 0.033)
kit-rel-1,2026-12-22,550738b,final,0.312,,,,,,,kit-timing on the release 1.0 layout: +0.3117 ns with the kit Liberty against +0.6591 signed off (sign-off Liberty in the same timer +0.6580)
kit-rel-2,2026-12-22,550738b,final,0.307,,,,,,,kit-timing on the release 1.1 layout: +0.3067 ns with the kit Liberty against +0.6539 signed off (sign-off Liberty in the same timer +0.6529)
signoff-6,2026-12-22,550738b,signoff,,,,,,,,"make signoff-2.0 from a fresh clone: FAIL frozen on 292 pin shapes and 142 pin-order places (pins placed from the netlist, not from 1.0); stopped"
signoff-7,2026-12-22,6aee46e,signoff,0.560,0.000,0.068,2,0,1126579,56908,make signoff-2.0 from a fresh clone in 32 min 46 s: SIGNOFF PASS ddsfw_133 30 checks incl. frozen (outline ports pins pin order of 1.0) and --record; kit-timing +0.258; own checks pass but the hand-off read-back (spare flop clocks; fixed in 3317cad); final DEF 68e65f39... GDS c64ad9f5...
eco-trial-1,2026-12-22,0e32d95,eco,-0.014,-0.023,0.081,,0,,,timing ECO stage in two sessions (setup slow then hold fast on re-extracted parasitics) on a copy of the signoff-7 layout with clk_core cut to 7.2 ns: setup -0.042 on 6 endpoints before and -0.014 on 3 after one round; not a release layout; no sign-off run
ci-5,2026-12-22,0e32d95,ci,,,,,,,,.ci/run on a fresh clone beside the lock with an empty HOME: pass in 8 min 30 s with a sign-off run and the extra DRC sharing the machine
release-2,2026-12-22,3adce74,signoff,0.560,0.000,0.068,,0,1126579,56908,make release-2.0 in the clone of signoff-7 with nothing rebuilt: signoff run signoff/ddsfw_133.toml --release with its own out folder: SIGNOFF PASS 31 checks incl. record; nothing pending; about 25 min
drc-extra-4,2026-12-22,3adce74,drc,,,,,0,,,kit's extra DRC rules on the GDS of signoff-7 (make drc-extra): PASS in 3315 s beside release-2; density not checked
ci-6,2026-12-22,f5b4eeb,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME on a replaced machine: pass in 217 s
signoff-8,2026-12-22,f5b4eeb,signoff,0.560,0.000,0.068,,0,1126579,56908,make signoff-2.0 from a fresh clone on a replaced machine in 1021 s: SIGNOFF PASS ddsfw_133 30 checks with --record (runs/signoff.csv unchanged); own checks pass; final DEF and GDS equal signoff-7 byte for byte
release-3,2026-12-22,f5b4eeb,signoff,0.560,0.000,0.068,,0,1126579,56908,make release-2.0 in the clone of signoff-8 with nothing rebuilt: SIGNOFF PASS ddsfw_133 31 checks incl. record; 776 s
signoff-rel-3,2026-12-22,f5b4eeb,signoff,0.659,0.000,0.053,,0,1091138,54516,make signoff-1.0 in the clone of signoff-8: 1.0 final DEF and GDS equal the released sha256; SIGNOFF PASS ddsfw 30 checks incl. record without --record; own checks of 1.0 pass; 808 s
signoff-rel-4,2026-12-22,f5b4eeb,signoff,0.654,0.000,0.053,,0,1103966,55812,make eco-signoff in the clone of signoff-8: 1.1 final DEF and GDS equal the released sha256; SIGNOFF PASS ddsfw-eco 31 checks incl. frozen and record; own checks of 1.1 pass; 1100 s
eco21-1,2026-12-22,b2fded8,eco,0.560,0.000,0.068,,0,1126579,56908,make eco21 on the 2.0 final database (68e65f39...): spare_0_1_nor2_0 taken and 2 pins moved; 7 nets touched and 14 changed (7 neighbours); tap report passes on both Liberty files; final DEF 5bc6fb63... GDS c5197c67...; patched netlist EQUIVALENT to the 2.1 RTL; 2 min 24 s
eco21-trial-1,2026-12-22,b2fded8,signoff,0.560,0.000,0.068,,0,1126579,56908,signoff run --only logic layout decks timing goals on eco21-1: 23 checks pass incl. frozen base layers clock tree ports pins pin order outline; goals stops only on the bench figures not run
bench21-1,2026-12-22,351d1cb,bench,,,,,,,,make eco21-bench eco21-units eco21-bench-old: 12 runs pass on 2.1; 32 unit runs pass and 7 bad runs fail on their checks; parse fails on the 2.0 RTL (14 counter 11 cases) and discovery and parse with the 2.0 model; 31 s
signoff-9,2026-12-22,2f30b00,signoff,0.560,0.000,0.068,,0,1126579,56908,make signoff-2.1 in the working build: SIGNOFF PASS ddsfw_133-eco 30 checks incl. frozen (6 items) and goals (0 cells added removed moved resized; 14 nets rerouted of at most 21) with --record; own checks failed on the four-state RTL run (make call) and on RC correlation against a fresh global route (198 of 200; 5.54%)
eco21-checks-1,2026-12-22,8b37a3c,checks,0.560,,,,,,,make eco21-checks on the build of signoff-9: every own check passes and every bad case fails; RC correlation against the 2.0 global route stage 200 of 200 worst 4.68%; kit-timing +0.2581 ns
drc-extra-5,2026-12-22,8b37a3c,drc,,,,,0,,,make drc-extra-2.1 on the GDS of eco21-1: the kit's deck with its extra rules PASS with no marker in 1442 s; density not checked
density-1,2026-12-22,c29818d,density,,,,,,,,make metal-density on the 2.1 GDS: Metal1 31.8% Metal2 20.6% Metal3 24.3% Metal4 23.2% Metal5 9.1% TopMetal1 6.0% TopMetal2 5.0%; every layer under the kit's global minimum; bad case (a cell without Metal2) fails
fill-trial-1,2026-12-22,b2fded8,density,,,,,,,,fills of the 2.0 final DEF by the platform's rules and by the kit's filler geometry merged into a GDS by hand and measured: lowest windows of Metal2 to Metal5 17.8 to 24.9%
fill-1,2026-12-22,c29818d,fill,0.463,,,,,,,make fill-estimate on 2.1 (platform rules; sign-off Liberty): 0.5608 to 0.4632 ns; 146 of the 200 worst endpoints lose over 1 ps and 35 gain
fill-2,2026-12-22,c29818d,fill,0.454,,,,,,,make fill-estimate FILL_RULES=flow/fill_kit.json on 2.1 (sign-off Liberty): 0.5608 to 0.4537 ns
fill-3,2026-12-22,c29818d,fill,0.247,,,,,,,make fill-estimate on 2.1 with the kit's cell Liberty (platform rules): 0.2581 to 0.2470 ns
fill-4,2026-12-22,c29818d,fill,0.243,,,,,,,make fill-estimate on 2.1 with the kit's cell Liberty and the kit's filler geometry: 0.2581 to 0.2434 ns
views-21-1,2026-12-22,b2fded8,views,,,,,,,,hand-off views of 2.1 against 2.0: LEF equal; no value of the six timing models differs by more than 3.3 ps; port reference registers of the SDC renamed where arrivals tie
ci-7,2026-12-22,0e8b837,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: pass in 4 min 40 s incl. the 2.1 testbench and unit benches
signoff-10,2026-12-22,0e8b837,signoff,0.560,0.000,0.068,,0,1126579,56908,make signoff from a fresh clone (2.0 part): final DEF 68e65f39... and GDS c64ad9f5... as released; SIGNOFF PASS ddsfw_133 29 checks (lock N/A outside the project folder) with --record leaving runs/signoff.csv unchanged; own checks pass with the changed spare and read-back checks
signoff-11,2026-12-22,0e8b837,signoff,0.560,0.000,0.068,,0,1126579,56908,make signoff from a fresh clone (2.1 part): final DEF 5bc6fb63... and GDS c5197c67... as in eco21-1; SIGNOFF PASS ddsfw_133-eco 29 checks (lock N/A) with --record leaving runs/signoff.csv unchanged; every own check passes and every bad case fails
release-4,2026-12-22,a957551,signoff,0.560,0.000,0.068,,0,1126579,56908,make release-2.1 in the working build: SIGNOFF PASS ddsfw_133-eco 31 checks incl. lock frozen goals and record; nothing pending; 15 min 25 s
signoff-rel-5,2026-12-22,0e8b837,signoff,0.659,0.000,0.053,,0,1091138,54516,make signoff from a fresh clone (1.0 part): final DEF and GDS equal the released sha256; SIGNOFF PASS ddsfw 29 checks incl. record without --record (lock N/A); own checks of 1.0 pass
signoff-rel-6,2026-12-22,0e8b837,signoff,0.654,0.000,0.053,,0,1103966,55812,make signoff from a fresh clone (1.1 part): final DEF and GDS equal the released sha256; SIGNOFF PASS ddsfw-eco 30 checks incl. frozen and record (lock N/A); own checks of 1.1 pass; whole make signoff exit 0 in 69 min 7 s
ci-8,2026-12-22,2e6604c,ci,,,,,,,,.ci/run on a fresh clone with the normal environment and an empty HOME: pass in 3 min 46 s incl. the 2.1 testbench and unit benches
eco-trial-2,2026-12-22,8ddc491,eco,-0.009,-0.013,0.081,,0,,,timing ECO stage as it stood on a copy of the signoff-7 layout with clk_core cut to 7.2 ns: round 1 repeated eco-trial-1 (-0.042 to -0.014; 14 cells resized; 737 hold buffers added where no end missed hold); a second round by hand reached -0.009 on 4 endpoints; routes read 6 to 9 ps worse than the repair's estimate; not a release layout; no sign-off run
eco-trial-3,2026-12-22,b289471,eco,0.009,0.000,0.056,,0,,,changed timing ECO stage (setup margin 0.02 ns; lower area price; hold repair on a miss alone; rounds repeated by make) on the same 7.2 ns trial: closed in one round from -0.042 on 6 endpoints by resizing 27 cells; no buffer or hold cell; not a release layout; no sign-off run
eco-trial-4,2026-12-22,b289471,eco,-0.078,-1.107,0.056,,0,,,changed timing ECO stage with clk_core cut to 7.1 ns: three rounds read -0.093 -0.094 -0.078 from -0.142 (45 to 31 endpoints); the worst paths start at u_extractor.hash_high with the launch clock 0.25 ns later than capture; the stage stops after ECO_ROUNDS and leaves the miss to sign-off; no sign-off run
ci-10,2026-12-22,a710600,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: pass in 4 min 31 s
signoff-12,2026-12-22,a710600,signoff,0.560,0.000,0.068,,0,1126579,56908,make signoff from a fresh clone after the timing ECO stage changed (2.0 part): no violation so no ECO round; final DEF 68e65f39... and GDS c64ad9f5... as released; SIGNOFF PASS ddsfw_133 29 checks (lock N/A outside the project folder); own checks pass
signoff-13,2026-12-22,a710600,signoff,0.560,0.000,0.068,,0,1126579,56908,make signoff from a fresh clone (2.1 part): final DEF 5bc6fb63... and GDS c5197c67... as in eco21-1; SIGNOFF PASS ddsfw_133-eco 29 checks (lock N/A) with --record leaving runs/signoff.csv unchanged; own checks pass
signoff-rel-7,2026-12-22,a710600,signoff,0.659,0.000,0.053,,0,1091138,54516,make signoff from a fresh clone (1.0 part): final DEF and GDS equal the released sha256; SIGNOFF PASS ddsfw 29 checks (lock N/A); own checks of 1.0 pass
signoff-rel-8,2026-12-22,a710600,signoff,0.654,0.000,0.053,,0,1103966,55812,make signoff from a fresh clone (1.1 part): final DEF and GDS equal the released sha256; SIGNOFF PASS ddsfw-eco 30 checks (lock N/A); own checks of 1.1 pass; whole make signoff exit 0 in 70 min 58 s
fp-compact-1,2026-12-22,4dbf6cb,grt,0.362,0.000,,"failed: 2,256 nets over 1,266 tracks at the band top",,,,compact outline with table units and extractor fenced (T1); band 59.0% channels 66.1% spine 57.0% at global placement; 2446 band-to-spine nets; WNS is placed slack on the kit Liberty
fp-compact-2,2026-12-22,4dbf6cb,grt,0.479,0.000,,"failed: 1,612 nets over 1,266 tracks",,,,T2: T1 with the counters left free; band 67.9%; 1946 band-to-spine nets; copy not committed
fp-compact-3,2026-12-22,4dbf6cb,grt,0.262,0.000,,"failed: 1,714 nets over 1,266 tracks",,,,T3: T2 with 100 um channels; band 62.3%; 1961 band-to-spine nets; copy not committed
fp-compact-4,2026-12-22,4dbf6cb,grt,0.223,0.000,,"failed: 2,183 nets over 1,266 tracks",,,,T4: one region above the band for the table units extractor and counters; band 56.5%; 2290 band-to-spine nets; copy not committed
fp-compact-5,2026-12-22,4dbf6cb,grt,0.458,0.000,,"failed: 1,815 nets over 1,266 tracks",,,,T5: T4 with the counters left free; band 67.3%; 1989 band-to-spine nets; copy not committed
fp-compact-6,2026-12-22,148d266,grt,0.451,0.000,,6 tracks over the adjusted capacity (none over the tracks),,,,T6 adopted: no unit regions; band 62.4% channels 57.8% spine 57.2% at global placement; 882 band-to-spine nets; grt slack +0.159 slow after repair
fp-compact-7,2026-12-22,148d266,grt,0.374,0.000,,172 tracks over the adjusted capacity,,,,T7: T6 with 100 um channels; band 62.2%; 934 band-to-spine nets; copy not committed
signoff-14,2026-12-22,9d8595a,signoff,0.560,0.000,0.068,,0,1126579,56908,make signoff-2.0 from the root after the fold in the working build: worktree of 8664fec rebuilt 2.0 to final DEF 68e65f39... and GDS c64ad9f5...; SIGNOFF PASS ddsfw_133 31 checks incl. lock and record without --record; own checks of 2.0 pass in the worktree; 14 min
signoff-15,2026-12-22,9d8595a,signoff,0.560,0.000,0.068,,0,1126579,56908,make signoff-2.1 from the root after the fold: 2.1 final DEF 5bc6fb63... and GDS c5197c67...; SIGNOFF PASS ddsfw_133-eco 31 checks incl. lock frozen and record; eco21 own checks pass in the worktree; 23 min
signoff-rel-9,2026-12-23,a15a550,signoff,0.659,0.000,0.053,,0,1091138,54516,make signoff-1.0 in the working build after the fold: final DEF and GDS equal the released sha256; SIGNOFF PASS ddsfw 30 checks; own checks of 1.0 pass
signoff-rel-10,2026-12-23,2ead665,signoff,0.654,0.000,0.053,,0,1103966,55812,make eco-signoff in the working build after the fold: final DEF and GDS equal the released sha256; SIGNOFF PASS ddsfw-eco 31 checks; own checks of 1.1 pass; 17 min
signoff-16,2026-12-22,148d266,signoff,0.444,0.000,0.080,,0,1120835,56335,first whole sign-off of release 3.0 before the clock balance stage: SIGNOFF FAIL on record alone (no ddsfw_compact rows yet); own checks pass but timer-compare (fast hold: 35 output ports 60.5 ps apart from another reference register)
cb-1,2026-12-23,9a9e2bc,final,0.153,0.000,0.066,,0,,,clock balance stage on the 3.0 routed tree: register arrival spread 0.245 to 0.172 ns (slow late) in one round; 4 buffers added 1 removed 9 resized; mean +8 ps; flow setup and hold on the kit Liberty
signoff-17,2026-12-23,2ead665,signoff,0.444,0.000,0.085,,0,1120867,56338,make signoff-3.0 with --record in the working build: SIGNOFF PASS ddsfw_compact 30 checks; every own check and bad case passes; kit Liberty +0.153; clock spread 0.172; RC fit 200 of 200 (4.99%); margins met; fill of a copy: 0 of 60 windows short; 17 min
release-5,2026-12-23,fde95e0,signoff,0.444,0.000,0.085,,0,1120867,56338,make release-3.0: SIGNOFF PASS ddsfw_compact 31 checks incl. lock frozen goals and record; nothing pending
hold-1,2026-12-23,2ead665,grt,0.225,0.000,0.071,4 tracks over the adjusted capacity,,,,trial: hold margin 0.03 with 0.07 more as hold uncertainty on the SRAM clock pins: 1659 hold buffers instead of 1906; global route fast hold -0.053 before repair; clock balance stopped on 2 ps of setup (0.222 to 0.220); not taken
equiv-final-1,2026-12-23,2ead665,equiv,,,,,,,,final netlist of 3.0 proved EQUIVALENT to the RTL (scan_en held at 0; 9 macros compared at their pins)
drc-extra-6,2026-12-23,2ead665,drc,,,,,0,,,make drc-extra on the 3.0 GDS (final GDS 36d670ac...): the kit's extra rules pass with no marker in 28 min; density not checked; SRAMs as black boxes
ci-11,2026-12-23,c6c2590,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: pass in 6 min 14 s beside a make signoff and the extra DRC rules
signoff-18,2026-12-23,fde95e0,signoff,0.444,0.000,0.085,,0,1120867,56338,make signoff from a fresh clone (3.0 part): final DEF fbef9006... and GDS 36d670ac... as in the working build; SIGNOFF PASS ddsfw_compact 29 checks (lock N/A outside the project folder) with --record leaving runs/signoff.csv unchanged; every own check passes
signoff-19,2026-12-23,fde95e0,signoff,0.560,0.000,0.068,,0,1126579,56908,make signoff from a fresh clone (2.1 part): worktree of 8664fec rebuilt 2.0 and 2.1 to their released DEF and GDS sha256; SIGNOFF PASS ddsfw_133-eco 30 checks (lock N/A); eco21 own checks pass
signoff-20,2026-12-23,fde95e0,signoff,0.560,0.000,0.068,,0,1126579,56908,make signoff from a fresh clone (2.0 part): SIGNOFF PASS ddsfw_133 30 checks (lock N/A); own checks of 2.0 pass
signoff-rel-11,2026-12-23,fde95e0,signoff,0.659,0.000,0.053,,0,1091138,54516,make signoff from a fresh clone (1.0 part): final DEF and GDS equal the released sha256; SIGNOFF PASS ddsfw 29 checks (lock N/A); own checks of 1.0 pass
signoff-rel-12,2026-12-23,fde95e0,signoff,0.654,0.000,0.053,,0,1103966,55812,make signoff from a fresh clone (1.1 part): final DEF and GDS equal the released sha256; SIGNOFF PASS ddsfw-eco 30 checks (lock N/A); own checks of 1.1 pass; whole make signoff in two streams exit 0 in 68 min
repair-1,2026-12-23,3d5b8a7,final,0.258,0.000,0.063,,0,1118668,56352,trial: setup repair of the failing paths alone at the tree and global-route stages; the tree stage changed no cell and left a clock-gate enable at -0.773 ns (estimate) that the global-route stage mended with 28 resized cells; flow figures on the kit Liberty; not taken
repair-2,2026-12-23,3d5b8a7,repair,-4.007,-95.515,,,,,,trial: repair-1 with the placement stage's setup repair also on failing paths alone: it took the target as out of reach and changed nothing; stopped
hold-2,2026-12-23,3d5b8a7,signoff,0.509,0.000,0.080,,,1117072,56183,trial on repair-1: tree stage hold margin 0 (misses alone); 1728 hold cells; signoff --only slack
hold-3,2026-12-23,3d5b8a7,signoff,0.536,0.000,0.052,,,,,trial: hold-2 with the global-route hold margin 0.05; 1494 hold cells (that stage padded 493 ends with 1102 buffers); signoff --only slack
hold-4,2026-12-23,3d5b8a7,final,0.174,0.000,0.044,,0,,,trial: hold-3 with the global-route hold margin 0.03; 1497 hold cells as in hold-3 since the repair aims past the margin; flow figures on the kit Liberty
hold-5,2026-12-23,3d5b8a7,clock_balance,,,,,,,,trial: hold-3 without hold repair at the tree stage; the clock balance stage stopped on 1 ps of slow hold (0.145 to 0.144 ns)
hold-6,2026-12-23,3d5b8a7,signoff,0.506,0.000,0.028,,,,,trial: hold-3 with hold repair of the ends under the margin alone; 808 hold cells; signoff --only slack; requirement 11 failed: 198 of 200 within 5% (worst 10.65% on u_sweeper.parity_backlog[3] whose long nets the estimate reads at up to twice their extracted capacitance)
wire-1,2026-12-23,3d5b8a7,grt,-0.692,-16.901,0.015,331 tracks over the adjusted capacity,,,,trial: hold-6 with a longest unbuffered wire of 500 um at the placement and tree stages: 3263 buffers added; global route setup beyond the stage's bound of -0.60 ns; stopped
hold-7,2026-12-23,3d5b8a7,signoff,0.530,0.000,0.035,,,,,trial: hold-6 with the default setup repair at the global-route stage; requirement 11 failed: 198 of 200 (worst 7.94%)
hold-8,2026-12-23,3d5b8a7,clock_balance,,,,,,,,trial: default setup repair at every stage with the hold repair of hold-6; the clock balance stage stopped since participant SRAM 0's clock moved just over its 0.010 ns tolerance (lead 0.756 to 0.748 ns) with setup and hold unchanged
hold-9,2026-12-23,3d5b8a7,signoff,0.457,0.000,0.033,,0,1108451,55241,trial: hold-8 with an SRAM clock tolerance of 0.015 ns; 882 hold cells; requirement 11 met (200 of 200 worst 4.80%); margins met; timer comparison failed on 5 output ports by 69.8 ps of hold (different reference registers); taken as 771f0ee
hold-10,2026-12-23,3d5b8a7,signoff,0.481,0.000,0.036,,,,,trial: hold-9 with setup repair of the failing paths alone at the global-route stage; requirement 11 failed: 196 of 200 (worst 8.82%)
signoff-21,2026-12-23,611347d,signoff,0.457,0.000,0.033,,0,1108451,55241,make signoff-3.0 with --record in the working build on the layout of hold-9: SIGNOFF PASS ddsfw_compact 30 checks; every own check and bad case passes; kit Liberty +0.241; clock spread 0.174; RC fit 200 of 200 (4.80%); margins met; timer comparison 2.2 ps setup and 0.3 ps hold on sign-off's reference registers; hold repair 882 cells (1906 before); fill of a copy: 0 of 60 windows short for 161 ps of setup; 18 min
release-6,2026-12-23,bd50b4b,signoff,0.457,0.000,0.033,,0,1108451,55241,make release-3.0 on the layout of signoff-21: SIGNOFF PASS ddsfw_compact 31 checks incl. lock frozen goals and record; nothing pending
drc-extra-7,2026-12-23,bd50b4b,drc,,,,,0,,,make drc-extra on the 3.0 GDS of signoff-21 (875c6913...): the kit's extra rules pass with no marker in 1665 s beside release-6 and a fresh-clone make signoff; density not checked; SRAMs as black boxes
ci-12,2026-12-23,6fa2553,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: pass in 6 min 21 s beside a fresh-clone make signoff
signoff-22,2026-12-23,c6d0689,signoff,0.457,0.000,0.033,,0,1108451,55241,make signoff from a fresh clone (3.0 part): final DEF 8978bba9... and GDS 875c6913... as in the working build; SIGNOFF PASS ddsfw_compact 29 checks (lock N/A) with --record leaving runs/signoff.csv unchanged; every own check passes
signoff-23,2026-12-23,c6d0689,signoff,0.560,0.000,0.068,,0,1126579,56908,make signoff from a fresh clone (2.1 part): worktree of 8664fec rebuilt 2.0 and 2.1 to their released DEF and GDS sha256; SIGNOFF PASS ddsfw_133-eco 30 checks (lock N/A); eco21 own checks pass
signoff-24,2026-12-23,c6d0689,signoff,0.560,0.000,0.068,,0,1126579,56908,make signoff from a fresh clone (2.0 part): SIGNOFF PASS ddsfw_133 30 checks (lock N/A); own checks of 2.0 pass
signoff-rel-13,2026-12-23,c6d0689,signoff,0.659,0.000,0.053,,0,1091138,54516,make signoff from a fresh clone (1.0 part): final DEF and GDS equal the released sha256; SIGNOFF PASS ddsfw 29 checks (lock N/A); own checks of 1.0 pass
signoff-rel-14,2026-12-23,c6d0689,signoff,0.654,0.000,0.053,,0,1103966,55812,make signoff from a fresh clone (1.1 part): final DEF and GDS equal the released sha256; SIGNOFF PASS ddsfw-eco 30 checks (lock N/A); own checks of 1.1 pass; whole make signoff in two streams exit 0 in 76 min beside the extra DRC rules and CI
rebuild-3,2026-12-23,cbae719,final,,,,,,,,make finish in a worktree of cbae719 from an empty build folder in 265 s: final DEF 8978bba9... and GDS 875c6913... equal to the released 3.0 files
signoff-25,2026-12-23,9399b97,signoff,0.457,0.000,0.033,,0,1108451,55241,make signoff-3.0 from the root on the worktree's layout: SIGNOFF PASS ddsfw_compact 31 checks without --record; the worktree's own checks and bad cases pass; 1465 s
sram-access-1,2026-12-23,632ab18,bench,,,,,,,,make sram-access on the 3.0 RTL of the worktree: 1.66 macro reads and 0.13 writes a cycle; permit probes 7.81 mW and match scan 5.76 mW of 16.78 mW from the Liberty energies (sign-off 16.51 mW)
power-map-1,2026-12-23,632ab18,power,,,,,,,,make power-map on signoff-21's output: register clock pins without a gate 23.21 mW (4319 registers) and SRAMs 16.51 mW of 59.28 mW; the 117 gates hold their 5614 registers' clock pins to 0.20 mW
power-runs-1,2026-12-23,632ab18,power,,,,,,,,make power-runs on the 3.0 layout: test=discovery 45.621 mW over 348270 ns
power-runs-2,2026-12-23,632ab18,power,,,,,,,,make power-runs on the 3.0 layout: test=lease 41.341 mW over 1456102.5 ns
power-runs-3,2026-12-23,632ab18,power,,,,,,,,the side configuration with test=workload on the 3.0 layout: 59.278 mW over 220072.5 ns as signoff-21 with the same instance table
est-3.0,2026-12-23,c1b1254,power,,,,,,,,the flow's power estimate on 3.0 in its worktree: 44.65 mW at synthesis and 48.15 mW placed against sign-off's 59.28 mW (register clock pins read at about half)
lp-rtl-1,2026-12-23,632ab18,synth,-1.705,,,,,2144943,53183,trial: a way code per permit set (1024 flops in 16 gated groups); lp-layout-1 at 8 threads: 71.36 % at the floorplan and band 72.9 % against 65 %; not taken
est-lp-1,2026-12-23,b43d39e,power,,,,,,,,permit way codes per group of eight sets (128 flops): flow estimate 38.30 mW synthesis and 41.66 mW placed; permit probe reads 0.85 to 0.15 a cycle
est-lp-2,2026-12-23,724987c,power,,,,,,,,and the endpoint scan's top with the idle scan at entry 0: 33.69 and 37.09 mW; scan reads 0.63 to 0.10 a cycle
lp-layout-2,2026-12-23,724987c,clock_balance,0.171,0.000,-0.015,728 tracks over the adjusted capacity,0,,,trial: est-lp-2 with 32 counter event registers in the counter bank; tree insertion 2.37 ns (3.0 1.92); routed spread 0.349 ns; clock balance failed; not taken
cts-trial-1,2026-12-23,724987c,clock_balance,0.260,0.000,0.019,807 tracks over the adjusted capacity,0,,,trial: lp-layout-2 with a clock slew bound of 0.09 ns on the tree builder: tree 1.97 ns and 0.162 ns at placement but 0.329 ns routed; balance failed; not taken
lp-layout-3,2026-12-23,724987c,clock_balance,0.105,0.000,-0.001,,0,,,trial: est-lp-2 alone: balanced to 0.174 ns but stopped on -0.001 ns of fast hold that routing left
lp-layout-4,2026-12-23,4dd67d9,final,0.078,0.000,0.019,5 tracks over the adjusted capacity,0,,57663,est-lp-2 with the stale-clear count registered in the sweeper and the balance stage failing only on a worse hold: spread 0.164 ns; flow estimate 33.68 and 37.07 mW; flow figures on the kit Liberty
lp-trial-1,2026-12-23,4dd67d9,signoff,0.379,0.000,0.030,,0,1133011,57663,signoff of lp-layout-4 without --record: every check passes but record (no ddsfw_lp row yet); 47.993 mW; counter 27 gate enable +4.88 ns; 709 s
few-cells-1,2026-12-23,3102f89,final,0.073,0.000,0.022,9 tracks over the adjusted capacity,0,,57482,trial: global-route stage repairs failing setup paths alone: 30 cells resized there (2666 before); requirement 11 met 200 of 200 worst 4.35 %; 47.887 mW (side configuration); taken as aafcfd3
ref-trial-2,2026-12-23,3102f89,final,0.126,0.000,0.017,5 tracks over the adjusted capacity,0,,57588,trial: reference register of the port budgets picked again on the estimated wires at the tree and global-route stages and output hold budgets moved to sign-off's reading: 942 hold cells against 670; not taken
ref-trial-3,2026-12-23,3102f89,final,0.126,0.000,0.017,5 tracks over the adjusted capacity,0,,57588,trial: the pick again without moving the output budgets: the same 942 hold cells; not taken
signoff-26,2026-12-23,aafcfd3,signoff,0.395,0.000,0.030,,0,1127621,57473,make signoff-3.1 with --record (own fill checks with the targets of a2f2f10): SIGNOFF PASS ddsfw_lp 30 checks; 47.887 mW over 220072.5 ns; every own check and bad case passes; kit Liberty +0.0726; clock spread 0.179; RC fit 200 of 200 (4.35 %); margins met; timer comparison 2.9 and 0.6 ps; 1036 s
power-runs-4,2026-12-23,a2f2f10,power,,,,,,,,make power-runs-3.1: test=discovery 41.729 mW over 348270 ns (3.0: 45.621)
power-runs-5,2026-12-23,a2f2f10,power,,,,,,,,make power-runs-3.1: test=lease 40.984 mW over 1456102.5 ns (3.0: 41.341)
sram-access-2,2026-12-23,a2f2f10,bench,,,,,,,,make sram-access on the 3.1 RTL: 0.43 macro reads and 0.13 writes a cycle; permit probes 1.35 mW and match scan 0.89 mW of 5.52 mW
power-map-2,2026-12-23,a2f2f10,power,,,,,,,,make power-map on signoff-26: SRAMs 5.38 mW; register clock pins without a gate 23.33 mW; clock tree 11.08 mW
release-7,2026-12-23,b8d1e2b,signoff,0.395,0.000,0.030,,0,1127621,57473,make release-3.1 on the layout of signoff-26: SIGNOFF PASS ddsfw_lp 31 checks incl. lock frozen goals and record; nothing pending; 838 s
drc-extra-8,2026-12-23,b8d1e2b,drc,,,,,0,,,make drc-extra on the 3.1 GDS of signoff-26 (cea1b2ef...): the kit's extra rules pass with no marker (862 rules) in 1729 s; density not checked; SRAMs as black boxes
ci-13,2026-12-23,b8d1e2b,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: pass in 6 min 32 s beside a fresh-clone make signoff and the extra DRC rules
power-runs-6,2026-12-23,b8d1e2b,power,,,,,,,,make power-runs-3.0 on the worktree's 3.0 layout: test=discovery 45.621 mW as power-runs-1
power-runs-7,2026-12-23,b8d1e2b,power,,,,,,,,make power-runs-3.0 on the worktree's 3.0 layout: test=lease 41.341 mW as power-runs-2
fill-drc-1,2026-12-23,b8d1e2b,drc,,,,,6,,,make fill-drc on the filled copy of the signoff-26 layout: main deck (590 rules) no marker; every density window rule met; global minimums fail over the block alone: AFil.g 34.6 % M1.j 33.8 % M2.j 31.9 % M3.j 33.8 % (35 %) TM1.c 5.7 % TM2.c 4.7 % (25 %); 850 s
ci-14,2026-12-23,4a44590,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME on a new machine: pass in 4 min 48 s (lock N/A; early run of ddsfw_lp on its placement passes 3 checks)
signoff-27,2026-12-23,4a44590,signoff,0.457,0.000,0.033,,0,1108451,55241,make signoff from a fresh clone on a new machine (3.0 part): worktree of cbae719 rebuilt the released final DEF and GDS; SIGNOFF PASS ddsfw_compact 30 checks (lock N/A) without --record; own checks of 3.0 pass
signoff-28,2026-12-23,4a44590,signoff,0.395,0.000,0.030,,0,1127621,57473,make signoff from a fresh clone (3.1 part): final DEF 67352356... and GDS cea1b2ef... as signoff-26; SIGNOFF PASS ddsfw_lp 29 checks (lock N/A); 47.887 mW; every own check and bad case of 3.1 passes
signoff-29,2026-12-23,4a44590,signoff,0.560,0.000,0.068,,0,1126579,56908,make signoff from a fresh clone (2.1 part): worktree of 8664fec rebuilt 2.0 and 2.1 to their released DEF and GDS sha256; SIGNOFF PASS ddsfw_133-eco 30 checks (lock N/A); own checks of 2.1 pass
signoff-30,2026-12-23,4a44590,signoff,0.560,0.000,0.068,,0,1126579,56908,make signoff from a fresh clone (2.0 part): SIGNOFF PASS ddsfw_133 30 checks (lock N/A); own checks of 2.0 pass
signoff-rel-15,2026-12-23,4a44590,signoff,0.659,0.000,0.053,,0,1091138,54516,make signoff from a fresh clone (1.0 part): final DEF and GDS equal the released sha256; SIGNOFF PASS ddsfw 29 checks (lock N/A); own checks of 1.0 pass
signoff-rel-16,2026-12-23,4a44590,signoff,0.654,0.000,0.053,,0,1103966,55812,make signoff from a fresh clone (1.1 part): final DEF and GDS equal the released sha256; SIGNOFF PASS ddsfw-eco 30 checks (lock N/A); own checks of 1.1 pass; whole make signoff 78 min with exit 0
rebuild-4,2026-12-23,3717133,finish,,,,,,,,make finish of release 3.1 in its worktree build/release_3_1 from an empty build folder: final DEF 67352356... and GDS cea1b2ef... equal signoff-26's (runs/release_rebuild_4.rst)
signoff-31,2026-12-23,fc77d28,signoff,0.395,0.000,0.030,,0,1127621,57473,make signoff-3.1 from the root on the worktree of 3717133 without --record: SIGNOFF PASS ddsfw_lp 31 checks; 47.887 mW; every own check and bad case of 3.1 passes
synth-large-1,2026-12-23,35d889c,synth,-1.743,-410.114,,,,2954206.7,48629,first synthesis of level ddsfw_large at 8.333 ns: 48,629 cells against the planned 47,000 (runs/large_floorplan.rst)
place-large-1,2026-12-23,35d889c,detail_place,0.858,0.000,,,,,58232,outline 2376 x 1828 um at 51.91 %; band 49.9 %, channels 46.4 %, spine 52.0 % at global placement; check-floorplan passes
route-large-1,2026-12-23,35d889c,clock_balance,0.466,0.000,0.026,1,0,,,global route 1 track over the adjusted capacity; route 0 violations; clock balance spread 0.311 -> 0.166 ns but stopped on a 3 ps setup loss at +0.469 ns
route-large-2,2026-12-23,98662fe,final,0.466,0.000,0.026,1,0,,,clock balance may spend setup above 0.25 ns: spread 0.166 ns; final timing func slow +0.466 / hold +0.117 and +0.026 ns
signoff-32,2026-12-23,35d889c,signoff,0.589,0.000,0.038,,0,1200020,,first whole sign-off of ddsfw_large: FAIL on the discovery bench run (writer in a full permit set) and the frozen check (3.1 DEF needs the 256x64 LEF); every layout check passed
signoff-33,2026-12-23,250304d,signoff,0.589,0.000,0.038,,0,1200020,,signoff run ddsfw_large --record: SIGNOFF PASS 30 checks; 48.064 mW over 286,315 ns; capacity 512 and 1024; 7.68 Gb/s
signoff-36,2026-12-23,fc77d28,signoff,0.457,0.000,0.033,,0,,,make signoff-3.0 from the root in this session: worktree of cbae719 at its released DEF and GDS (2.0 and 2.1 worktree built first); SIGNOFF PASS ddsfw_compact 31 checks; own checks of 3.0 pass
place-large-2,2026-12-23,b7dcf16,detail_place,0.833,0.000,,,,,,placement setup margin 0.50 ns: placement repair inserts 2634 buffers and resizes 4670 cells; worst placed slack +0.833 ns
route-large-3,2026-12-23,b7dcf16,final,0.362,0.000,0.010,1,0,,,final timing on the kit's Liberty func slow +0.362 / hold +0.099 and +0.010 ns; clock spread 0.173 ns; rc-correlate 200 of 200 within 5 % (worst 3.83 %)
signoff-34,2026-12-23,b7dcf16,signoff,0.570,0.000,0.035,,0,1201421,60030,whole sign-off of the margin-0.50 layout: every check passes but record (excepted endpoints 5124 against 5120 recorded)
signoff-35,2026-12-23,40108ee,signoff,0.570,0.000,0.035,,0,1201421,60030,signoff run ddsfw_large --record with the discovery run's way-code case: SIGNOFF PASS 30 checks; 48.066 mW over 286,315 ns; mutants 27 of 30 and 16 of 20
ci-15,2026-12-23,40108ee,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: both design files' benches, units at both sizes, layout of ddsfw_large through placement, equivalence of the stitched netlist, floorplan checks with bad cases and the early sign-off pass in 7 min 59 s
own-checks-large,2026-12-23,40108ee,own-checks,0.362,,,,,,,make own-checks on the layout of signoff-35: all pass but metal-fill-windows (3 of 100 Metal4 windows at 23.86 to 24.53 % against 25 % in the filled copy); rc-correlate 200 of 200 within 5 % (worst 3.83 %); margin-check place 0.535 cts 0.194 grt 0.339 against 0.570; kit-timing +0.362 ns; equiv and equiv-3.1 EQUIVALENT; clock spread 0.173 ns
power-runs-7,2026-12-23,40108ee,power,,,,,,,,make power-runs (4.0) test=discovery: 46.979 mW over 831,658 ns
power-runs-8,2026-12-23,40108ee,power,,,,,,,,make power-runs (4.0) test=lease: 39.041 mW over 3,345,184 ns
drc-extra-9,2026-12-23,40108ee,drc,,,,,0,,,the kit's extra DRC rules on the 4.0 GDS of signoff-35: 0 markers in 862 rules in 1951 s; SRAMs as black boxes; density not checked
release-8,2026-12-23,40108ee,signoff,0.570,0.000,0.035,,0,,,signoff run ddsfw_large --release: SIGNOFF PASS 31 checks
ci-16,2026-12-23,7178922,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: passed in 6 min 8 s
bench-mend-1,2026-12-24,5e137cc,bench,,,,,,,,new cases on the RTL of 7178922: parse config and cut fail at both sizes and the 24 pins unit runs; with the three trial mends all twelve runs pass at both sizes
route-mend-1,2026-12-24,(trial),final,0.337,0.000,0.035,,0,,,ports masked by gates with the asynchronous reset: xcheck saw both tlast unknown for two cycles; handoff-check stopped on a path to a case-held test multiplexer input
route-mend-2,2026-12-24,(trial),clock_balance,,,,,,,,tlast masked and masks without the test bypass: balance round refused for shift slow setup 23.610 -> 23.546 ns (floor 23.550)
route-mend-3,2026-12-24,(trial),final,0.475,0.000,0.041,,0,,,balance may spend the window on port budgets: handoff-check typ model of m_axis_reply_tvalid 37 ps off the block
route-mend-4,2026-12-24,4795870,clock_balance,,,,,,,,port copies of the output registers: balance round refused for fast hold 0.025 -> 0.024 ns
route-mend-5,2026-12-24,f9ca60c,final,0.568,0.000,0.024,,0,,48154,hold may lose the planner's guard: spread 0.171 ns
signoff-37,2026-12-24,f9ca60c,signoff,0.811,0.000,0.064,,0,1201900,,SIGNOFF PASS 30 checks (--record); own checks: rc-correlate 199 of 200 (worst 6.73 %) and timer-compare fast hold of the output ports (77 ps) fail
route-mend-6,2026-12-24,f0afb5d,final,0.445,0.000,0.027,,0,,48154,425 drive-1 gates on nets over 150 um raised to drive 2; rc-correlate 200 of 200 within 5 % (worst 2.32 %)
signoff-38,2026-12-24,f0afb5d,signoff,0.761,0.000,0.054,,0,1204186,60628,SIGNOFF PASS 30 checks (--record); own checks all pass but metal-fill-windows; 48.60 mW; mutants 27 of 30 and 16 of 20 (ingress pause survivor)
bench-mutant-1,2026-12-24,bb25b4b,bench,,,,,,,,lease flood in frames of 2400 sources: the run fails at both sizes on a copy with the ingress pause disabled and passes on the RTL
signoff-39,2026-12-24,b66464d,signoff,0.761,0.000,0.054,,0,1204186,60628,"signoff run ddsfw_large --record: SIGNOFF PASS 30 checks; 48.60 mW over 286,331 ns; mutants 27 of 30 and 17 of 20; coverage 99.4 / 98.5 %"
own-checks-large-3,2026-12-24,b66464d,own-checks,0.445,,,,,,,make own-checks on the layout of signoff-39: all pass but metal-fill-windows (2 of 100 Metal4 windows at 24.43 and 24.50 %); rc-correlate worst 2.32 %; margin-check place 0.578 cts 0.358 grt 0.516 against 0.761; kit-timing +0.445 ns; clock spread 0.171 ns
fill-timing-1,2026-12-24,b66464d,fill,0.747,,0.049,,,,,make metal-fill-timing: the fill costs 13 ps of func slow setup and 5 ps of fast hold on sign-off's Liberty
drc-extra-10,2026-12-24,f0afb5d,drc,,,,,0,,,the kit's extra DRC rules on the GDS of signoff-38: 0 markers in 862 rules in 1737 s
release-9,2026-12-24,b66464d,signoff,0.761,0.000,0.054,,0,,,signoff run ddsfw_large --release: SIGNOFF PASS 31 checks
power-runs-9,2026-12-24,b66464d,power,,,,,,,,"make power-runs (4.0) test=discovery: 47.496 mW over 831,675 ns"
power-runs-10,2026-12-24,b66464d,power,,,,,,,,"make power-runs (4.0) test=lease: 40.135 mW over 3,347,143 ns"
ci-17,2026-12-24,a0e2331,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME: both design files' benches, units at both sizes with the pins runs, layout of ddsfw_large through placement, equivalence of the stitched netlist, floorplan checks with bad cases and the early sign-off pass in 7 min 5 s"
route-reset-0,2026-12-24,4ef78d9,final,0.445,0.000,0.027,,0,,48154,"the layout of the released RTL rebuilt in a worktree for the reset check (final DEF c584797c...)"
reset-timing-1,2026-12-24,f5d29be,timing,-2.264,,0.027,,,,,"make reset-timing on route-reset-0: FAIL; slow setup -2.264 ns at 405 of 2,227 SRAM inputs, 942 reached through a clear pin from the clocked reset; fast hold +0.027 ns"
reset-synth-1,2026-12-24,ce160a6,synth,,,,,,,,"make reset-timing-synth: no path through a clear pin to an SRAM input at either size (1,543 and 1,271 inputs); the 3.1 netlist has 398 (reset-timing-bad)"
route-reset-1,2026-12-24,ce160a6,final,0.412,0.000,0.039,,0,,47908,"registers behind the SRAM inputs reset on the clock edge (890 flops off their clear pins); grt 1 track over the adjusted capacity, none over the real tracks"
reset-timing-2,2026-12-24,ce160a6,timing,0.860,,0.059,,,,,"make reset-timing on route-reset-1: PASS; slow setup +0.860 ns, fast hold +0.059 ns at 2,227 SRAM inputs; 6 scan data inputs through a clear pin, each with 3.9 ns or more"
signoff-40,2026-12-24,ce160a6,signoff,0.670,0.000,0.065,,0,1196486,59793,"make signoff-4.0 (--record): SIGNOFF PASS 30 checks; 48.37 mW over 286,331 ns; mutants 27 of 30 and 17 of 20; coverage 99.4 / 98.5 %"
own-checks-large-4,2026-12-24,ce160a6,own-checks,0.412,,,,,,,"make own-checks on the layout of signoff-40: all pass but timer-compare (75.1 ps fast hold at ten reply outputs) and metal-fill-windows (3 of 100 Metal4 windows at 23.99 to 24.74 %); reset-timing and reset-timing-synth pass; rc-correlate worst 4.28 %; margin-check place 0.582 cts 0.055 grt 0.367 against 0.670; kit-timing +0.412 ns; clock spread 0.170 ns"
fill-timing-5,2026-12-24,ce160a6,fill,0.628,,0.058,,,,,"make metal-fill-timing on the layout of signoff-40: func slow setup 0.669 to 0.628 ns and fast hold 0.065 to 0.058 ns on sign-off's Liberty; kit Liberty setup 0.412 to 0.371 ns"
release-10,2026-12-24,ce160a6,signoff,0.670,0.000,0.065,,0,,,signoff run ddsfw_large --release: SIGNOFF PASS 31 checks
ci-18,2026-12-24,71b3232,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME: both design files' benches, units at both sizes, layout of ddsfw_large through placement, equivalence of the stitched netlist, floorplan checks with bad cases and the early sign-off pass in 7 min 27 s"
drc-extra-11,2026-12-24,ce160a6,drc,,,,,0,,,the kit's extra DRC rules on the GDS of signoff-40: 0 markers in 862 rules in 1956 s
