stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,run
bvh_partition global placement,-0.338,-168.8,-0.006,,,9841,partition-place-1
bvh_partition placement,-0.092,-50.41,-0.006,,,9922,partition-place-1
bvh_partition global placement,0.086,0,-0.006,1.0% tiles,,9737,partition-place-2
bvh_partition placement,0.089,0,-0.006,,,9808,partition-place-2
bvh_top global placement,-0.105,-0.500,0.006,,,8242,top-place-1
bvh_top placement,0.005,0,0.006,,,8358,top-place-1
bvh_partition clock tree (default builder; hold repair stopped at 4782 buffers),,,,,,,partition-cts-1
bvh_partition clock tree (balanced leaves; SDC read before the tree; 8542 hold buffers stopped),,,,,,,partition-cts-2
bvh_partition clock tree,0.022,0,0.007,,,,partition-cts-3
bvh_partition global route (density 0.62; not converged after 30 min),,,,not cleared,,,partition-route-0
bvh_partition placement,0.032,0,-0.005,,,9812,partition-place-3
bvh_partition clock tree,0.021,0,0.006,,,10724,partition-cts-4
bvh_partition global route,0.013,0,0.004,0,,10732,partition-route-1
bvh_top global placement (chains by x),-0.860,-3.242,0.004,,,9687,top-place-2
bvh_top placement (chains in bands),-0.037,-0.039,0.004,,,9688,top-place-3
bvh_top clock tree (balancing overshoot; 22363 delay buffers),,,,,,,top-cts-1
bvh_top clock tree (4757 delay buffers; hold repair stopped at 15169 buffers),,,,,,,top-cts-2
bvh_partition detailed route (pass 2 of the stalled run; violation report read),,,,0,12971,,partition-route-2
bvh_partition placement (outline at freeze; pins spread; loader padded),0.078,0,-0.003,,,9718,partition-place-4
bvh_partition clock tree (265 small gates drive their flops),0.047,0,0.005,,,10156,partition-cts-5
bvh_partition global route,0.012,0,0.002,0,,10166,partition-route-3
bvh_partition detailed route (0 violations after 8 passes; 49 min at 10 threads),,,,0,0,,partition-route-3
bvh_top clock tree (spine tree; 212 root delay and 3035 hold buffers),0.001,0,0.006,,,10303,top-cts-3
bvh_partition final (extracted; signoff run 25 passed; failed structure clocks record),0.037,0,0.001,0,0,10166,partition-route-3
bvh_partition clock tree (wide small gates to the builder; small gates ICGx8DC),0.040,0,0.006,,,10364,partition-cts-6
bvh_partition global route,0.009,0,0.003,0,,10385,partition-cts-6
bvh_partition detailed route (1163 violations after 12 passes; stopped with the session),,,,0,1163,,partition-cts-6
bvh_top clock tree (freeze outline; routed partition views),-0.034,-0.073,0.007,,,10316,top-cts-4
bvh_top global route,-0.088,-0.094,-0.005,0,,10350,top-route-1
bvh_top detailed route (0 violations after 9 passes; 104 min at 8 threads),,,,0,0,,top-route-1
bvh_partition ECO (279 clock gate copies; detailed route stopped with DRT-1231 in its first pass),,,,,,,partition-eco-2
bvh_top ECO (7 cells resized and 147 hold buffers; first detailed-route pass ended with 2769281 violations and was stopped),,,,,2769281,,top-eco-1
bvh_top final (extracted; plain clone names),-0.005,-0.005,-0.013,0,0,10117,top-route-1
bvh_top signoff run (slack check; failed gatesim structure macros slack clocks electrical ir levels record),-0.004,,-0.017,0,0,10117,top-signoff-1
bvh_partition signoff run (26 passed; clocks open; recorded),0.037,,0.003,0,0,10166,partition-signoff-2
bvh_partition clock tree (275 gate copies before the tree; 2354 delay and 2771 hold buffers),0.040,0,0.006,,,,partition-cts-7
bvh_partition global route,0.011,0,0.003,0,,,partition-cts-7
bvh_partition detailed route (11800 violations after 3 passes against 4977; stopped),,,,0,11800,,partition-cts-7
bvh_partition final (rebuilt from the committed files on a new machine),0.037,0,0.001,0,0,,partition-route-4
bvh_top clock tree (rebuilt from the committed files),-0.039,-0.071,0.007,,,10310,top-route-2
bvh_top global route (repair_design buffered scan_out[16] late; detailed route stopped for top-route-3),-0.076,-0.076,-0.007,0,,10356,top-route-2
bvh_top clock tree (wide clusters split; hold margin 20 ps; new grid),-0.039,-0.054,0.018,,,10619,top-route-3
bvh_top global route (slew margin 25%),-0.004,-0.004,-0.006,0,,10682,top-route-3
bvh_top detailed route (0 violations after 6 passes; 68 min at 8 threads),,,,0,0,,top-route-3
bvh_top final (extracted; new grid),-0.006,-0.006,-0.028,0,0,,top-route-3
bvh_top signoff run (22 passed; open slack electrical mutants levels; recorded),-0.004,,-0.030,0,0,10450,top-signoff-3
bvh_partition signoff run (26 passed; clocks open; recorded),0.037,,0.003,0,0,10166,partition-signoff-3
bvh_partition global route (53% outline; clock groups at centroids; old netlist),0.010,0,0.004,0,,,partition-place-5
bvh_partition detailed route (53% outline; groups at centroids; stopped after 2 passes at 27529),,,,,27529,,partition-route-5
bvh_partition detailed route (53% outline; groups anchored on own flops; old netlist; stopped after 9 passes at 1154),,,,,1154,,partition-route-5b
bvh_partition global route (freeze outline; groups anchored on own flops; three node credits),0.003,0,-0.002,0,,,partition-route-6
bvh_partition detailed route (groups anchored; stopped after 18 passes at 198),,,,,198,,partition-route-6
bvh_top global route (trial on old partition views; one repair round on routed buffers),-0.007,-0.007,0.020,0,,,top-route-4
bvh_top tree (three node credits; ctrl_clk trunk copy; port buffers at pins),-0.029,-0.029,0.009,,,9799,top-route-5
bvh_top global route (two repair rounds on routed buffers),0.014,0,0.020,0,,9957,top-route-5
bvh_partition tree (three node credits; placement of partition-route-4),0.026,0,-0.000,,,,partition-route-7
bvh_partition global route,-0.005,-0.005,0.000,0,,,partition-route-7
bvh_partition detailed route (0 violations after 10 passes; 55 min at 6 threads),,,,0,0,,partition-route-7
bvh_partition final (extracted),0.003,0,-0.002,0,0,,partition-route-7
bvh_top detailed route (0 violations; 85 min at 7 threads),,,,0,0,,top-route-5
bvh_top final (extracted),0.037,0,-0.005,0,0,,top-route-5
bvh_top placement (partition-route-7 views),0.0296,0,-0.0899,,,8953,top-route-6
bvh_top tree,-0.0079,-0.0079,0.0178,,,9753,top-route-6
bvh_top global route (two repair rounds),0.0201,0,0.0200,0,,9885,top-route-6
bvh_top detailed route (0 violations; 64 min at 7 threads),,,,0,0,,top-route-6
bvh_top final (extracted),0.0177,0,-0.0001,0,0,,top-route-6
bvh_partition repair ECO (60 hold and 5 slew buffers; 279 violations left after 64 passes; not kept),0.0031,0,0.0052,,279,,partition-eco-9
bvh_partition repair ECO (LVT twin on the slew driver; 8 hold and 4 slew buffers; 283 violations left; not kept),,,,,283,,partition-eco-10
bvh_top repair ECO (28 hold and 8 slew buffers; 487 violations left after 64 passes; not kept),0.0250,0,0.0100,,487,,top-eco-7
bvh_partition repair ECO (LVT slew driver and 8 hold buffers; 164 violations left; not kept),,,,,164,,partition-eco-11
bvh_partition repair ECO (8 hold buffers at 4 ps; 44 violations left; not kept),0.0032,0,0.0042,,44,,partition-eco-12
bvh_partition repair ECO (one hold buffer; Vt swaps made and undone before the route; 126 violations left; not kept),,,,,126,,partition-eco-13
bvh_partition repair ECO (one hold buffer; two Vt swaps after the route; 0 violations; 27 min at 4 threads),0.0032,0,0.0021,,0,,partition-eco-14
bvh_partition sign-off (24 passed; clocks and goals open),0.0032,0,0.0015,,0,21247,partition-signoff-5
bvh_top repair ECO (driver of the 40 slew pins resized to BUFx16f; 83 violations at 60% of the second attempt's first pass; ended for lack of memory; not kept),0.0250,0,-0.0001,,,,top-eco-9
bvh_partition release 1.0 (make -j3 signoff on a clean clone of 52f960d; same database as partition-route-7; SIGNOFF OPEN; 24 passed),0.0032,0,-0.0012,,0,21247,release-1.0
bvh_top release 1.0 (same database as top-route-6; SIGNOFF OPEN; 27 passed),0.0175,0,0.0014,,0,241019,release-1.0
bvh_top slack and electrical on top-route-6 with partition-eco-14's views (setup and hold as in release 1.0; slew open),0.0175,0,0.0014,,,,top-signoff-6
bvh_partition release 1.1 (make -j3 signoff on a clean clone of 1f5fbd8; partition ECO in the chain; SIGNOFF OPEN; 27 passed),0.0032,0,0.0015,,0,21247,release-1.1
bvh_partition tree (53% outline; no clock groups),0.0682,0,-0.0018,,,,partition-route-8
bvh_partition global route (53% outline),0.0069,0,0.0004,0,,,partition-route-8
bvh_partition detailed route (53% outline; 0 violations after 9 passes; about 100 min at 6 threads beside another route),,,,,0,,partition-route-8
bvh_partition repair ECO (53% outline; one hold buffer; one Vt swap after the route; 0 violations),0.0319,0,0.0009,,0,,partition-eco-15
bvh_partition sign-off (53% outline; 26 passed; clocks open; goals and record failed on the stale pending row and record),0.0319,0,0.0001,,0,19271,partition-signoff-6
bvh_partition sign-off with --record (53% outline; SIGNOFF OPEN; 27 passed; clocks open),0.0319,0,0.0001,,0,19271,partition-signoff-7
bvh_top global route (53% partition views; 744.660 x 298.08 um),-0.0471,-0.0471,0.0200,0,,9907,top-route-7
bvh_top global route (release 1.1; repaired partition views),0.0223,0,0.0200,0,,9872,top-route-8
bvh_top final (release 1.1; 0 violations after 7 passes),0.0371,0,-0.0037,0,0,,top-route-8
bvh_partition final (53% outline rebuilt from a clean build; same DR passes and ECO as partition-route-8 and partition-eco-15),0.0319,0,0.0009,0,0,19271,partition-route-9
bvh_partition sign-off with --record (limits with cells 24000; SIGNOFF OPEN; 27 passed; clocks open),0.0319,0,0.0001,,0,19271,partition-signoff-8
bvh_top clock tree (53% partition; output beat muxes; overlap reset line; latency 272.8 ps read from the view),0.0062,0,0.0179,,,9802,top-route-9
bvh_top global route (trunk rule kept for detailed routing),0.0106,0,0.0200,0,,9937,top-route-9
bvh_top detailed route (trunk rule kept on M4 to M7; 66 Rect Only violations on M4 and M5 after 8 passes; stopped in pass 9),,,,0,66,,top-route-9
bvh_top global route (no clock rule kept for detailed routing),0.0112,0,0.0200,0,,9955,top-route-10
bvh_top final (0 violations after 6 passes),0.0304,0,0.0082,0,0,221968,top-route-10
bvh_top sign-off with --record (SIGNOFF FAIL; 23 passed; ir on the old bump points; clocks 71.7 ps at TT on 1 pin; electrical 351.0 ps on 8 deal-bus drivers),0.0313,0,0.0082,,0,221968,top-signoff-7
bvh_top Vt swaps on the routed database (8 deal-bus drivers to LVT; no wire changed; slacks at SS only),0.0179,0,0.0525,,,,top-eco-10
bvh_top trial: trunk rule on M6 and M7 kept through detailed routing; upper clock nets on M5 to M7 (flat core_clk 640.6 to 758.0 ps),0.0388,0,0.0107,0,0,221968,trial-trunk-m6
bvh_top sign-off with --record on top-eco-10 (SIGNOFF FAIL; 24 passed; clocks 71.7 ps at TT on 1 pin; electrical and goals fail only on stale pending rows; size and levels open),0.0313,0,0.0082,,0,221968,top-signoff-8
bvh_top clock tree with registers moved off upper tree nets (11 moved),0.0047,0,0.0179,,,9775,top-route-11
bvh_top global route,0.0135,0,0.0200,0,,9926,top-route-11
bvh_top final before the setup Vt swaps (0 violations after 6 passes; 5 slew drivers to LVT; flat setup -2.9 ps),0.0158,0,0.0066,0,0,221968,top-route-11
bvh_top Vt stage with setup swaps (40 u_output cells to LVT under 25 ps; no wire changed; flat setup +7.1 ps),0.0258,0,0.0066,0,0,221968,top-eco-11
bvh_top sign-off with --record on top-eco-11 (SIGNOFF FAIL; 26 passed; clocks fails only on its stale pending row; clock slew 29.8 ps at TT; size and levels open),0.0259,0,0.0068,,0,221968,top-signoff-9
bvh_top sign-off --only clocks,levels,goals,power,ir on top-eco-11 with the clocks row removed (clocks PASS; IR 0.81% VDD and 0.97% VSS; 241.0 mW; goals error: figures not measured under --only),,,,,,,top-signoff-9b
