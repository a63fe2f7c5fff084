run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
001,2026-12-23,a3b0610,place,-0.250,-2.216,-0.442,9,,1190250,70939,39.8,first placement in the outline of 4400 x 880 um with chains stitched after a placement by wire length
002,2026-12-23,a3b0610,place,-0.701,-46.676,-0.479,19,,1189004,70547,59.7,outline of 3789.6 x 767.3 um derived for 60% and a tag register held 930 um from its logic by its scan chain
003,2026-12-23,a3b0610,place,-0.295,-3.493,-0.408,13,,1188985,70547,59.7,chains stitched after the timing-driven placement and the reset tree from the repair of slew misses setup
004,2026-12-23,a3b0610,place,0.159,0.000,-0.408,7,,1182118,70547,59.7,setup repair with ideal clocks after placement
005,2026-12-23,a3b0610,floorplan,,,,,,,70905,,failed: fences over every row leave none for other cells (GPL-0301)
006,2026-12-23,a3b0610,place,0.096,0.000,-0.403,25,,1207743,70905,59.8,cells named by unit and lanes fenced to their banks in the first placement
006b,2026-12-23,a3b0610,place,0.156,0.000,-0.415,15,,1187485,70905,59.8,same netlist without fences with lanes 1 and 2 split in two across the strip
007,2026-12-23,a3b0610,place,0.210,0.000,-0.401,4,,1197910,70905,59.8,lanes fenced beside a 160 um corridor for the walker in the first placement
008,2026-12-23,a3b0610,clock,0.249,0.000,0.031,,,1230336,70905,,trunk with four taps and early branches with banks 0.27 to 0.42 ns ahead of their lane's mean
008,2026-12-23,a3b0610,global_route,0.293,0.000,0.035,11,,1230336,70905,,layer adjustments 0.65 0.5 0.15 0.15 on Metal2 to Metal5
009,2026-12-23,1d6d07f,place,0.195,0.000,-0.409,27,,1192037,70978,59.9,RTL as of this run with every stage as in the repository
009,2026-12-23,1d6d07f,clock,0.431,0.000,0.038,,,1223308,70978,,
009,2026-12-23,1d6d07f,global_route,0.410,0.000,-0.016,20,,1223308,70978,,hold miss at scan_in[9] in the functional mode
010,2026-12-23,ff4eed6,clock,0.495,0.000,0.100,,,1228423,,,placement of run 009 with setup and hold repaired in both modes to a hold margin of 0.1 ns
010,2026-12-23,ff4eed6,global_route,0.497,0.000,0.029,28,,1228483,,,28 edges over the adjusted capacity by one track in the centre of the middle band
010,2026-12-23,ff4eed6,detailed_route,0.495,0.000,0.032,,0,1228516,80068,,first routed layout; hold of the banks' data inputs eroded from 0.100 to 0.032 ns on the routed clock wires
011,2026-12-23,uncommitted,detailed_route,0.468,0.000,0.047,1,0,1316262,83639,,pipelined RTL, later committed unchanged with hold repaired again after global routing; sign-off slack passed and electrical failed
012,2026-12-23,uncommitted,detailed_route,0.274,0.000,0.055,0,0,1316206,84393,,buffers on every port and a slew margin of 20% after global routing
013,2026-12-23,2da82f2,clock,,,,,,,,,stopped: the router's aim at the sign-off read -10.08 ns at the clock stage and did not converge in 8 rounds
013,2026-12-23,2da82f2,detailed_route,0.479,0.000,0.049,1,0,1323333,85302,,setup repaired to 0.4 ns on the global routes; sign-off slack passed with one slew miss at a bank pin
015,2026-12-24,uncommitted,detailed_route,0.472,0.000,0.059,2,0,1388127,93354,,a tie cell beside each of 10497 held pins in place of the buffered trees from one tie cell; the bank's slew miss cleared and one ring node net over the slew and load limits at the sign-off
016,2026-12-24,uncommitted,detailed_route,0.114,0.000,0.060,22,0,,,,unbuffered wires bounded to 800 um on the global routes: 1544 buffers and setup down by 0.36 ns; dropped
017,2026-12-24,uncommitted,detailed_route,0.515,0.000,0.062,2,0,1389511,93470,,slew and load margins of 35% and 30% on the global routes; the ring node net kept its slew miss at the sign-off; dropped
018,2026-12-24,uncommitted,detailed_route,0.472,0.000,0.059,2,0,1388130,93354,,slew and load repaired again on the extracted routes with 15% in hand; sign-off slack and electrical passed
019,2026-12-24,uncommitted,detailed_route,0.093,0.000,0.060,18,0,,,,RTL of a0f112c with tie cells and the repair of slew and load on the extracted routes; sign-off setup -0.197 ns at a status counter behind a nand2_1 on a long wire
020,2026-12-24,uncommitted,detailed_route,0.422,0.000,0.060,18,0,1374987,91761,,setup repaired to 0.4 ns on the extracted routes too; sign-off slack and electrical passed; route and clock checks passed; equivalence of its netlist undecided after 23 min
021,2026-12-24,0957fec,signoff,0.061,0.000,0.068,0,0,1383592,93412,59.8,frozen RTL of 1d0fc20 in the outline derived for 60%; whole sign-off PASS; clock scan and four-state checks pass; routed netlist proved equivalent to the RTL
022,2026-12-24,uncommitted,detailed_route,0.438,0.000,0.065,,0,,,,flow timed at the sign-off's corner factors with a global-route setup target of 0; sign-off setup +0.475 hold +0.063 (slack and electrical passed); estimate 0.36 ns pessimistic at global route
023,2026-12-24,e1f3dc1,detailed_route,0.305,0.000,0.071,,0,,,,global-route setup target -0.3 ns; no repair needed after routing; sign-off setup +0.355 hold +0.070 (slack and electrical passed); flow within 50 ps of the sign-off
024,2026-12-24,uncommitted,eco_route,-7.099,,0.095,,0,,,,final revision as an incremental ECO on run 023: 8107 cells added; 1288 new cells unplaceable with the base locked; setup -7.1 ns after three repair rounds; not used
025,2026-12-24,d4a84f2,signoff,0.355,0.000,0.070,,0,1388400,,59.8,whole sign-off of the base from a clone with the flow timed at the sign-off's corners: every check passed but record (setup moved from the recorded +0.061 to +0.355); worst paths by class recorded
026,2026-12-24,d961469,detailed_route,0.091,0.000,0.085,,0,,77753,63.2,final revision placed again with the base scripts and the base's pins; sign-off frozen slack and electrical passed (setup +0.155 hold +0.085); supply wires equal to the base; clock scan four-state and equivalence checks passed
027,2026-12-24,ad28286,signoff,0.355,0.000,0.070,0,0,1388355,92849,59.8,make signoff of both revisions from a clean clone: base SIGNOFF PASS and all own checks and hand-off passed; final revision failed crossings (845 from rst_n through a merged reset bypass)
028,2026-12-24,1a030d8,signoff,0.367,0.000,0.095,0,0,1466779,98780,63.3,make signoff of both revisions from a clean clone with the bypass muxes as kit cells: both SIGNOFF PASS and 19 of 19 own steps passed; figures recorded; base release run PASS (final revision's figures in this row)
029,2026-12-24,1a030d8,release,0.367,0.000,0.095,0,0,,,,signoff run --release on run 028's builds: base SIGNOFF PASS (30 checks) and final revision SIGNOFF PASS (31 checks); record 17 of 17 within 2% for each
030,2026-12-24,d8e674e,signoff,0.355,0.000,0.070,,0,1388529,92857,59.8,revision 1.1 as an ECO on the base's final database: 8 cells added with no base cell moved removed or resized; 29 nets routed again and no repair; sign-off of the development build SIGNOFF PASS (frozen 8/8 with placement and clock tree; 33 nets rerouted) and figures recorded
031,2026-12-24,d8e674e,release,0.355,0.000,0.070,,0,1388529,92857,59.8,make signoff of all three revisions from a clean clone with every sign-off a release run: base revision 1.1 and final SIGNOFF PASS with record 17 of 17 each; every own check and hand-off passed (revision 1.1's figures in this row)
032,2026-12-24,d8e674e,breakdown,0.367,0.000,0.095,,0,1466779,98780,63.3,breakdown of run 031 final revision by class unit and power group: 10900 tie cells; 7200 slew and load buffers from placement repair; 40 mW of register clock power in ungated units that hold their values
033,2026-12-24,uncommitted,final,0.249,0.000,0.107,,0,1389678,87474,,final revision recovery trials: shared ties 8 within 40 um; synthesis buffers out; power recovery; planned scan-enable and reset trees; 19 clock gates by patch; ring gates at the ring root and wide gates beside the clock root; best trial figures in this row (flow)
034,2026-12-24,1c06108,signoff,0.314,0.000,0.106,,0,1397315,87998,62.0,recovered final revision in the development build: SIGNOFF PASS and record written; 134.1 mW against 155.9; cell and area aims missed and listed in signoff/pending; base final DEF unchanged
035,2026-12-24,1c06108,release,0.314,0.000,0.106,,0,1397315,87998,62.0,make signoff of all three revisions from a clean clone with every sign-off a release run: base revision 1.1 and final SIGNOFF PASS with record 17 of 17 each; 27 of 27 own steps; final revision recovered (134.1 mW; figures in this row); base and revision 1.1 equal to run 031
036,2026-12-25,692cbdf,ir,,,,,,,,,static IR drop of the final revision in release 1.0 1.2 and 1.3 read by node rail and cell: release 1.2's worst node beside one first-level buf_16 of tap 0's tree on a VSS rail (1.81 mV); 1.22 and 1.13 mV in release 1.3
037,2026-12-25,692cbdf,breakdown,0.278,0.000,0.090,,0,,,,hold repair by launch and capture branch: gated paint registers 0.13 ns later than their neighbours at fast; two buffer stages ahead of each tap took hold cells from 3029 to 2051; a new group of 366 in the ring domain (flow figures of the release 1.3 layout in this row)
038,2026-12-25,692cbdf,signoff,0.344,0.000,0.088,,0,1411883,88917,63.2,final revision with 1462 spare cells in 86 groups and the tap stages: SIGNOFF PASS and record written; 87085 placed cells and 1386555 um2 without spares; 135.3 mW; utilization 62.1% without spares
039,2026-12-25,0009d06,signoff,0.347,0.000,0.090,,0,1411883,88917,63.2,metal revision on the final revision's routed database: SIGNOFF PASS and record written; frozen 0 cells added removed resized moved and 248 nets rerouted; base layers Via4 Metal5 TopVia1 TopMetal1 unchanged; Metal1-4 and Via1-3 change; 125 spares taken
040,2026-12-25,154fc93,release,0.347,0.000,0.090,,0,1411883,88917,63.2,make signoff of all four revisions from a clean clone with every sign-off a release run: base revision 1.1 final and metal SIGNOFF PASS with every record passed; 36 of 36 own steps; base and revision 1.1 equal to run 035; metal frozen 0 0 0 0 and 248 (metal revision's figures in this row)
041,2026-12-25,2398382,clock,-0.027,,0.061,,,,75273,,trial of the metal revision's RTL at 5.739 ns with the release 1.3 clock stage: placed -0.243 (TNS -79.2); after the tree 37 bank reads failing; clock groups spread 1.25 to 2.33 ns and banks 1.38 to 1.71 ns (synthesized cells in the cells column)
042,2026-12-25,e57f688,signoff,0.069,0.000,0.105,,0,,,,run 041 with the clock groups balanced to the taps' mean and the banks on their own branch 0.5 ns ahead: tree -0.086; global route -0.230; sign-off timing checks passed but sdc (shift mode's 6.3 ns crossing bound)
043,2026-12-25,2df7985,signoff,0.231,0.000,0.087,,0,1501443,93132,67.0,faster grade with eco/fast.patch and 1.19 ns of setup uncertainty in synthesis: SIGNOFF PASS and record written; 157.8 mW; IR 0.141%; floorplan utilization 67.0% without spares over the rule of 65% (0.69 ns margin 66.1%; none 65.7%)
044,2026-12-25,a40360a,release,0.231,0.000,0.087,,0,1501443,93132,67.0,make signoff of all five revisions from a clean clone with every sign-off a release run: five SIGNOFF PASS with every record passed; 46 of 47 own steps passed and the faster grade floorplan check open; four released revisions byte for byte as run 040 (faster grade figures in this row)
045,2026-12-25,94366a7,synth,,,,,,803368,41423,,derivative's first synthesis at one lane: 41423 cells and 5399 registers against the metal revision's 75091; 45% off where the plan said 40%
046,2026-12-25,92f6d8a,signoff,0.451,0.000,0.063,0,0,754908,47683,59.9,derivative in its own outline of 2100.0 x 706.9 um: every layout check of the sign-off passed (slack electrical clocks drc lvs routing) and the bench-dependent checks failed while the bench ran three lanes; fence over the band tried and dropped (-0.648 at global route against -0.186); 10-load tree net split
047,2026-12-25,5fe84df,signoff,0.451,0.000,0.063,0,0,754908,47683,59.9,derivative with the bench at one lane: SIGNOFF PASS and record written; 54.1 mW; IR 0.104%; coverage 100%/99.6%; mutants 27/30 18/20; faster grade's mutants again 29/30 19/20 with its release 1.4 survivor caught by the tall fold textures
048,2026-12-25,264af55,release,0.451,0.000,0.063,0,0,754908,47683,59.9,make signoff of all six designs from a clean clone with every sign-off a release run: six SIGNOFF PASS with every record passed; 58 own steps passed and the faster grade's floorplan check open; the five three-lane revisions byte for byte as built before this release (derivative's figures in this row)
049,2026-12-25,ef035b6,eco,1.752,0.000,0.192,,0,1411883,88917,63.2,status change's metal stage on the metal revision's final database: first complete run failed its limit check (ring copy flop 0.31 pF against 0.30) and far loads on both sides got their own repeaters; then the register cleared in APPLY_CHECK and no port net tapped after the sign-off's port-buffer item failed; new-path slack in the WNS and hold columns
050,2026-12-25,9bd8be9,signoff,0.285,0.000,0.090,0,0,1411883,88917,63.2,status revision: SIGNOFF PASS with record written; 0 0 0 0 cells and 139 nets rerouted against the metal revision; 376 against the final revision with Metal5 and Via4 unchanged; 135.4 mW; IR 0.102%; coverage 100%/99.8%; mutants 28/30 19/20
051,2026-12-25,31254c6,release,0.285,0.000,0.090,0,0,1411883,88917,63.2,make signoff of all seven designs from a clean clone with every sign-off a release run: seven SIGNOFF PASS with every record passed; 75 own steps passed and the faster grade's floorplan check open; the six released designs byte for byte as run 048 with frozen 8 0 0 0 33 and 0 0 0 0 248; status revision as run 050 (its figures in this row)
052,2026-12-26,dfc6239,route,0.060,0.000,0.101,0,0,1391481,72936,66.0,all seven designs laid out again with the fold phases sent from S6 (base figures in this row from the flow's final report); latency corner seam 19 base and 20 final and derivative; metal stage mended three ways before it passed (new paths +1.271 setup +0.634 hold); status stage 45 spares 3 flops; revision 1.1 frees one base buffer
053,2026-12-26,a34d71a,signoff,0.139,0.000,0.099,0,0,1391482,72924,66.2,make signoff with every sign-off recording its figures (--record) from a clean clone of dfc6239 moved to a34d71a before the faster grade's steps: SIGNOFF PASS for all seven designs with the faster grade's wide clock branches kept as built (port skew had been 0.846 ns); base figures in this row
054,2026-12-27,d52a122,release,0.139,0.000,0.099,0,0,1391482,72924,66.2,make signoff of all seven designs from a clean clone with every sign-off a release run against run 053's record: seven SIGNOFF PASS with every record check passed and every figure equal to the record; 78 own steps passed and the faster grade's floorplan check open for utilization; base figures in this row
