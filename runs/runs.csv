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
