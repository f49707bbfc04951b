run,netlist,stage,cells,flops,die_um,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,design_area_um2,minutes,record
rtl_1,RTL,synthesis,157111,29176,349.92 x 233.28,45.9,,,,,,33486,10.3,first_synthesis.rst
rtl_2,RTL,global placement stopped,157111,29176,349.92 x 233.28,45.9,,,,,,,22,global_place_runtime.rst
rtl_3,RTL,global placement stopped,157111,29176,349.92 x 233.28,45.9,,,,,,,18,global_place_runtime.rst
rtl_4,RTL,placement,166898,29176,349.92 x 233.28,45.9,-897.8,-2731977,12.8,,,37604,8.7,unconnected_supplies.rst
rtl_5,RTL,placement,158522,29176,345.06 x 230.04,45.9,-1798.5,-5431901,11.6,,,37181,14.8,abc_buffers.rst
rtl_6,RTL,placement,166898,29176,349.92 x 233.28,45.9,-897.8,-2731977,12.8,,,37604,9.3,unconnected_supplies.rst
nctx_3,RTL NUM_CONTEXTS 3,synthesis,151283,28384,,,,,,,,32794,10.5,first_synthesis.rst
nctx_4,RTL NUM_CONTEXTS 4,synthesis,156660,29190,345.06 x 230.04,45.9,,,,,,33468,10.6,first_synthesis.rst
nctx_5,RTL NUM_CONTEXTS 5,synthesis,162429,30026,,,,,,,,34202,10.5,first_synthesis.rst
nctx_6,RTL NUM_CONTEXTS 6,synthesis,170891,30841,,,,,,,,35107,10.5,first_synthesis.rst
rtl_7,RTL,placement with setup repair (stopped by a script edit after repair),156660,29190,345.06 x 230.04,45.9,-297.2,-2022997,,,,,45,placed_timing_repair.rst
rtl_8,RTL,placement with setup repair,156498,29667,345.87 x 230.58,45.9,-76.3,-101085,11.0,,,37366,38,placed_timing_repair.rst
rtl_9,RTL,placement with second setup repair,156498,29667,345.87 x 230.58,45.9,-4.7,-294,11.0,,,,14,placed_timing_repair.rst
cts_1,RTL 608eb43,clock tree with repair (macro clock pins from the macro origin),187419,29667,345.87 x 230.58,45.9,-23.0,-98,-122.4,,,,40,clock_tree.rst
cts_3,RTL 608eb43,clock tree with branch trim and repair,183613,29667,345.87 x 230.58,45.9,-24.0,-4842,-126.5,,,,48,clock_tree.rst
cts_4,RTL 608eb43,clock tree with branch trim and macro clock buffers,180981,29667,345.87 x 230.58,45.9,-22.2,-3025,-66.5,,,,50,clock_tree.rst
grt_probe,RTL 608eb43,global route of the cts_1 database with the trim (probe),,29667,345.87 x 230.58,45.9,,,,0,,,16,clock_tree.rst
drt_probe,RTL 608eb43,detailed route of the grt_probe database (stopped at 40% of the first pass),,29667,345.87 x 230.58,45.9,,,,,13718 at 40%,,55,routing.rst
grt_1,RTL 608eb43,global route of cts_4 (repair on its parasitics stopped after 55 minutes and left out),180981,29667,345.87 x 230.58,45.9,-204.9,-199539,-134.5,0,,,20,routing.rst
route_1,RTL 608eb43,detailed route of grt_1 (first pass done; in the second pass at the last landing),180981,29667,345.87 x 230.58,45.9,,,,,62228 after the first pass,,72,routing.rst
route_2,RTL 608eb43,detailed route of grt_1 with the passes capped at three,180981,29667,345.87 x 230.58,45.9,,,,,5455 router markers,,184,routing.rst
signoff_1,RTL 608eb43,whole signoff run on route_2 (cut off by a machine stop after 2 h 06 min),180981,29667,345.87 x 230.58,45.9,-250.5,-279900,-111.0,,136 deck markers in 7 rules beyond stock,,126,signoff_1.rst
cts_5,RTL 608eb43,clock tree with a second hold repair (setup guard off) from an empty build folder,199343,29667,345.87 x 230.58,45.9,-67.3,-4209,3.7,,,,33,clock_tree.rst
grt_2,RTL 608eb43,global route of cts_5,199343,29667,345.87 x 230.58,45.9,-230.5,-171600,-57.4,0,,,15,routing.rst
route_3,RTL 608eb43,detailed route of grt_2 with one pass (DROUTE_END_ITER=0),199343,29667,345.87 x 230.58,45.9,,,,,62058 router markers,,75,routing.rst
signoff_2,RTL 608eb43,whole signoff run by make signoff from an empty build folder on route_3,199343,29667,345.87 x 230.58,45.9,-286.4,-270200,-62.0,0,15 deck rules beyond stock,,,signoff_2.rst
rtl_10,RTL 608eb43 synthesis a835289,placement with setup repair from an empty build folder,157697,29670,345.87 x 230.58,45.9,-6.3,-224,10.6,,,,33,clock_tree.rst
cts_6,RTL 608eb43 synthesis a835289,clock tree with both hold repairs,199525,29670,345.87 x 230.58,45.9,-25.2,-2824,2.8,,,,45,clock_tree.rst
grt_3,RTL 608eb43 synthesis a835289,global route of cts_6,199525,29670,345.87 x 230.58,45.9,-421.0,-336723,-152.3,0,,,17,routing.rst
route_4,RTL 608eb43 synthesis a835289,detailed route of grt_3 with one pass (DROUTE_END_ITER=0),199525,29670,345.87 x 230.58,45.9,,,,,62210 router markers,,37,routing.rst
rr_1,RTL 608eb43 synthesis a835289,repair part of route_repair on a copy of route_4 (probe; not rerouted),,29670,345.87 x 230.58,45.9,-45.0,-720,-44.7,,,,38,route_repair.rst
rr_2,RTL 608eb43 synthesis a835289,whole route_repair stage on a copy of route_4 (stopped in the incremental global route),,29670,345.87 x 230.58,45.9,-45.0,-720,,,,,56,route_repair.rst
signoff_3,RTL 608eb43 synthesis a835289,whole signoff run by make signoff from an empty build folder on route_4 (SIGNOFF FAIL; every check reported),199525,29670,345.87 x 230.58,45.9,-458.9,-472100,-135.9,0,42092 router violations; 13 deck rules beyond stock,,219,signoff_3.rst
stage_1,RTL e3003dd,synthesis,158257,29688,,,,,,,,33786,4.4,stage_write_registers.rst
stage_2,RTL e3003dd with the staging write registers (first version),synthesis,159835,30710,,,,,,,,34196,4.6,stage_write_registers.rst
stage_3,RTL e3003dd,placement without setup repair (as in CI),167780,29688,345.87 x 230.58,46.0,-1056.8,-3599278,11.1,,,37352,8.2,stage_write_registers.rst
stage_4,RTL e3003dd with the staging write registers (first version),placement without setup repair (as in CI; outline grown by the floorplan),168464,30710,348.30 x 232.20,46.0,-1541.2,-3878128,11.0,,,37649,6.2,stage_write_registers.rst
stage_5,RTL e3003dd with the staging write registers,synthesis,159404,30710,,,,,,,,34154,4.7,stage_write_registers.rst
stage_6,RTL e3003dd with the staging write registers,placement without setup repair (as in CI; outline grown by the floorplan),167848,30710,348.30 x 232.20,45.9,-1449.7,-3618533,11.6,,,37599,6.1,stage_write_registers.rst
stage_7,RTL e3003dd with the staging write registers (registered select),synthesis,160464,30716,,,,,,,,34223,4.3,stage_write_registers.rst
stage_8,RTL e3003dd with the staging write registers (registered select),placement with setup repair (fence with select flops and clock gates; stopped in the second repair),,30716,345.87 x 230.58,46.5,-106.6,-96475,10.5,,,,11,stage_write_registers.rst
stage_9,RTL e3003dd with the staging write registers (registered select),placement with setup repair,172711,30716,345.87 x 230.58,46.5,-106.6,-97164,10.5,,,38217,11.1,stage_write_registers.rst
stage_10,RTL e3003dd with the staging write registers (registered select),placement with second setup repair,172750,30716,345.87 x 230.58,46.5,-18.1,-322,10.5,,,38225,3.4,stage_write_registers.rst
w4_probe,RTL e3003dd with a response last for every missed segment (copy),late_completion unit test (210 of 1008 timings fail),,,,,,,,,,,0.4,rtl_w4_w6.rst
w6_probe,RTL e3003dd with the close acknowledge but a flush at the close of a QP in error (copy),late_completion unit test (hangs in the first bad middle case),,,,,,,,,,,0.6,rtl_w4_w6.rst
w4w6_1,RTL e3003dd with the W4 and W6 fix,sign-off function checks design; bench; coverage; mutants (SIGNOFF PARTIAL; every item run passed),,,,,,,,,,,8.1,rtl_w4_w6.rst
ir_1,RTL 608eb43 synthesis a835289,static drop estimate (scripts/ir_estimate.tcl) of the signoff_3 grid rebuilt on its routed database: VDD 3.21% and VSS 5.25% as sign-off,199525,29670,345.87 x 230.58,45.9,,,,,,,5.7,ir_grid.rst
ir_2,RTL 608eb43 synthesis a835289,static drop estimate with grid halo 4 um and M7 and M8 every 10.8 um: VDD 2.87% and VSS 2.64%,199525,29670,345.87 x 230.58,45.9,,,,,,,5.7,ir_grid.rst
ir_3,RTL 608eb43 synthesis a835289,static drop estimate of ir_2 with M6 centred: VDD 2.55% and VSS 2.61%,199525,29670,345.87 x 230.58,45.9,,,,,,,6.3,ir_grid.rst
ir_4,RTL 608eb43 synthesis a835289,static drop estimate of ir_3 with M5 every 5.4 um: VDD 2.06% and VSS 2.17%,199525,29670,345.87 x 230.58,45.9,,,,,,,6.3,ir_grid.rst
ir_5,RTL 608eb43 synthesis a835289,static drop estimate of ir_3 with M5 every 7.2 um: VDD 2.07% and VSS 2.18%,199525,29670,345.87 x 230.58,45.9,,,,,,,7.7,ir_grid.rst
ir_6,RTL 608eb43 synthesis a835289,static drop estimate of ir_4 with M7 and M8 as in ir_1: VDD 2.43% and VSS 2.38%,199525,29670,345.87 x 230.58,45.9,,,,,,,7.5,ir_grid.rst
ir_7,RTL 608eb43 synthesis a835289,static drop estimate of the committed flow/pdn_grid.tcl (as ir_5): VDD 2.07% (14.5 mV) and VSS 2.18% (15.3 mV),199525,29670,345.87 x 230.58,45.9,,,,,,,6.8,ir_grid.rst
eco_1,RTL 608eb43 synthesis a835289,eco_timing on a copy of final.odb of signoff_3 (kit RC; before any change; 611 banned instances),189637,29670,345.87 x 230.58,45.9,-553.1,-874299,-142.6,,,,5.7,eco_trial.rst
eco_2,RTL 608eb43 synthesis a835289,"eco_swap, eco_repair (ECO_REPAIR_TNS=20) and eco_final on eco_1; incremental global route, no detailed route; mixed parasitics; 0 banned, 11.08% changed",207266,29670,345.87 x 230.58,45.9,-84.5,-67182,-131.6,,,,50.4,eco_trial.rst
pr_1,RTL 608eb43 synthesis a835289,placement repair of signoff_3's place.odb with the macro outputs buffered (trial),,29670,345.87 x 230.58,45.9,-0.1,-0.1,10.6,,,,2.5,clock_feed.rst
clk_1,RTL 608eb43 synthesis a835289,tree of signoff_3's place_repair.odb with leaf clusters of 25 um; macro feeds beside the nearest leaf; trunk rule (trial),,29670,345.87 x 230.58,45.9,-115.6,-10786,-3.6,,,,28.3,clock_feed.rst
grt_4,RTL 608eb43 synthesis a835289,global route of clk_1 with M2 at 0.35 (trial),,29670,345.87 x 230.58,45.9,-552.4,-351438,-192.7,0,,,52.5,clock_feed.rst
rtl_11,RTL 239a1ac,placement repair from an empty build folder (W4 and W6 fixed; new grid; macro outputs buffered),157908,29693,345.87 x 230.58,45.9,-3.4,-26,11.0,,,,22,closure_run_a.rst
cts_7,RTL 239a1ac flow 3fcebda,tree with 25 um leaf clusters; macro feeds beside the nearest leaf beyond the pin face; trunk rule; both hold repairs (14756 hold buffers); its hold report left out the functional register inputs,,29693,345.87 x 230.58,45.9,-22.9,-2706,,,,,37,closure_run_a.rst
grt_5,RTL 239a1ac flow 22cb4c9,global route of cts_7 with the macro comparison on the global route's wires,,29693,345.87 x 230.58,45.9,-283.9,-167145,-190.9,0,,,29,closure_run_a.rst
clk_3,RTL 608eb43 synthesis a835289,tree of signoff_3's placement with the macro feed tapped three levels above the leaf (trial; its global route stopped with signal 8 at the first macro trim); its hold report left out the functional register inputs,,29670,345.87 x 230.58,45.9,-43.0,-12456,,,,,38.8,clock_feed.rst
bal_1,RTL 239a1ac flow 22cb4c9,branch trim on the global route's wires tried on the database of grt_5 (no reroute),,29693,345.87 x 230.58,45.9,-282.8,,-146.4,,,,25,clock_feed.rst
clk_4,RTL 608eb43 synthesis a835289,tree of signoff_3's placement with the feed one level above the leaf through a relay; clock gates at their registers' centre (trial); its hold report left out the functional register inputs,,29670,345.87 x 230.58,45.9,-41.5,-12496,,,,,37.3,clock_feed.rst
grt_7,RTL 608eb43 synthesis a835289,global route of clk_4 with the branch and macro trims on the global route's wires (trial),,29670,345.87 x 230.58,45.9,-850.4,-388106,-126.0,0,,,23.9,clock_feed.rst
rtl_12,RTL 5b0e444 flow 460c0d9,placement repair from an empty build folder with the staging write path change (frozen outline; fences),161016,30721,345.87 x 230.58,46.5,-54.7,-35814,9.3,,,,30,closure_run_b.rst
cts_8,RTL 5b0e444 flow 3ac4948,tree of rtl_12 with the clock gates moved to their registers' centre (stopped in its setup repair after 85 minutes),,30721,345.87 x 230.58,46.5,-209.8,-89803,,,,,95,closure_run_b.rst
ir_a,RTL 239a1ac flow 22cb4c9,signoff run --only grid power ir on the final database made from grt_5 (grid passed; power and ir stopped: extraction found no routed net),,29693,345.87 x 230.58,45.9,,,,0,,,6,closure_run_a.rst
views_1,test database (older RTL; one router pass),hand-off views at three corners and their read-back,,,345.87 x 230.58,,,,,,,,17,handoff_views.rst
cts_10,RTL 5b0e444 flow 46fae1f,tree of rtl_12 with one setup repair call (18221 hold buffers); its hold report left out the functional register inputs,,30721,345.87 x 230.58,46.5,-116.1,-82500,,,,,98.5,closure_run_c.rst
split_1,RTL 5b0e444 flow uncommitted (clock gate split),placement repair with the clock gates split by region and one setup repair call; its tree stopped in setup repair at -177.9 ps,,30721,345.87 x 230.58,46.5,-93.4,-138100,,,,,,closure_run_c.rst
split_2,RTL 5b0e444 flow uncommitted (clock gate split and repeated repair calls),placement repair with five setup repair calls,,30721,345.87 x 230.58,46.5,-0.8,-1.5,,,,,47.4,closure_run_c.rst
cts_11,RTL 5b0e444 flow uncommitted (as split_2),tree of split_2 (23129 hold buffers; end of setup repair shown; final report not read before the machine was replaced),,30721,345.87 x 230.58,46.5,-27.8,,,,,,70.8,closure_run_c.rst
drt_probe2,RTL 239a1ac flow 22cb4c9,detailed router at four threads on grt_5's global route (stopped at 30% of the first pass),,29693,345.87 x 230.58,45.9,,,,,17042,,34,closure_run_c.rst
rtl_13,RTL 5b0e444 flow 49fb8fa,placement repair from an empty build folder with the clock gates split (768) and four setup calls,161016,30721,345.87 x 230.58,46.5,-2.9,-45,9.3,,,,104,closure_run_c.rst
cts_12,RTL 5b0e444 flow 49fb8fa,tree stage of rtl_13 with repeated setup calls (call 1 to -32.5 ps in 54 minutes; call 2 not ended after two hours),,30721,345.87 x 230.58,46.5,-32.5,-11200,,,,,180,closure_run_c.rst
cts_13,RTL 5b0e444 flow bbf494c (tree stage by hand),tree of rtl_13 with one setup call and the HB delay cells for hold (13116 delay cells from 4919 insertions); its hold report left out the functional register inputs,,30721,345.87 x 230.58,46.5,-44.5,-11595,,,,,110,closure_run_c.rst
cts_14,RTL 5b0e444 flow bbf494c without the delay cells (trial),tree of rtl_13 with one setup call and buffers only for hold (23126 hold buffers); its hold report left out the functional register inputs,,30721,345.87 x 230.58,46.5,-32.7,-12110,,,,,119,closure_run_c.rst
grt_8,RTL 5b0e444 flow bbf494c,global route of cts_13 with a congestion report after each extra iteration (stopped; overflow after the first),,30721,345.87 x 230.58,46.5,,,,32565,,,10,closure_run_d.rst
grt_gpl_1,RTL 5b0e444 flow bbf494c,global route of rtl_13's global placement with three extra iterations (judging placement),,30721,345.87 x 230.58,46.5,,,,41193,,,4,closure_run_d.rst
grt_gpl_2,RTL 5b0e444 flow 5b26e64,as grt_gpl_1 with the strip between the staging pairs blocked and the write fences 35% full,,30721,345.87 x 230.58,46.5,,,,29068,,,4,closure_run_d.rst
grt_gpl_3,RTL 5b0e444 flow 57f0796,as grt_gpl_2 with the staging read data register fenced,,30721,345.87 x 230.58,46.5,,,,4710,,,4,closure_run_d.rst
rtl_14,RTL 5b0e444 flow 57f0796,placement repair from the synthesized netlist with the staging row's placement fixed (tree stage in its setup call at landing),161016,30721,345.87 x 230.58,46.5,-0.8,-4.7,10.2,,,,80,closure_run_d.rst
grt_gpl_4,RTL 5b0e444 flow 57f0796,full global route of grt_gpl_3's placement (stopped with a vector range error in the third extra iteration),,30721,345.87 x 230.58,46.5,,,,,,,2.6,closure_run_d.rst
cts_15,RTL 5b0e444 flow 57f0796,tree stage of rtl_14 (12718 hold cells from 3227 insertions); its hold report left out the functional register inputs,,30721,345.87 x 230.58,46.5,-25.5,-3210,,,,,169.9,closure_run_d.rst
grt_9,RTL 5b0e444 flow 57f0796,global route stage of cts_15 with a quarter of every layer kept (stopped in extra iteration 16 when a session ended; run again and stopped in iteration 13 for the reserve change),,30721,345.87 x 230.58,46.5,,,,,,,40,closure_run_e.rst
grt_cts15_0,RTL 5b0e444 flow 57f0796,global route of cts_15 with three extra iterations a block and the trunk rule (did not end; stopped after the router had taken the rule off 230 nets),,30721,345.87 x 230.58,46.5,,,,,,,15,closure_run_e.rst
grt_cts15_1,RTL 5b0e444 flow 57f0796,as grt_cts15_0 with the trunk rule taken off every net beforehand,,30721,345.87 x 230.58,46.5,,,,5393,,,8,closure_run_e.rst
grt_cts15_2,RTL 5b0e444 flow 57f0796,as grt_cts15_1 with a tenth of M5 to M7 kept,,30721,345.87 x 230.58,46.5,,,,721,,,8,closure_run_e.rst
grt_cts15_3,RTL 5b0e444 flow bcbcda5,global route of cts_15 with the trunk rule and a tenth of M5 to M7 kept; 12 extra iterations a block with a report every second (8204 after the tenth; stopped in the second block),,30721,345.87 x 230.58,46.5,,,,8204,,,20,closure_run_e.rst
grt_gpl_5,RTL 5b0e444 flow 3143322,three-iteration route of the global placement with the read data register fenced between the pairs,,30721,345.87 x 230.58,46.5,,,,4049,,,4,closure_run_e.rst
grt_gpl_6,RTL 5b0e444 flow bcbcda5,three-iteration route of rtl_14's global placement with a tenth of M5 to M7 kept,,30721,345.87 x 230.58,46.5,,,,1516,,,4,closure_run_e.rst
grt_gpl_7,RTL 5b0e444 flow 3143322,as grt_gpl_5 with a tenth of M5 to M7 kept,,30721,345.87 x 230.58,46.5,,,,428,,,4,closure_run_e.rst
grt_10,RTL 5b0e444 flow bcbcda5,global route stage of cts_15 with a tenth of M5 to M7 kept and the trunk rule (first block of 50 extra iterations in about 3.5 hours; rule taken off one net; stopped in the second block),,30721,345.87 x 230.58,46.5,,,,,,,247,closure_run_e.rst
rtl_15,RTL 5b0e444 flow 3143322,placement repair from rtl_14's netlist and floorplan with the read data register fenced between the pairs (tree stage running at landing),161016,30721,345.87 x 230.58,46.5,-4.3,-43,12.3,,,,80.1,closure_run_e.rst
grt_11,RTL 5b0e444 flow 64b4415,global route stage of cts_15 with a tenth of M5 to M7 kept and the trunk rule taken off (stopped with GRT-0116 after 50 extra iterations),,30721,345.87 x 230.58,46.5,,,,235,,,170.9,closure_run_e.rst
cts_16,RTL 5b0e444 flow 3143322,tree stage of rtl_15; its hold report left out the functional register inputs,,30721,345.87 x 230.58,46.5,-43.4,-1514,,,,,167.2,closure_run_e.rst
grt_cts16_1,RTL 5b0e444 flow 3143322,three-iteration judging route of cts_16 with a tenth of M5 to M7 kept and the trunk rule taken off,,30721,345.87 x 230.58,46.5,,,,607,,,8,closure_run_e.rst
grt_12,RTL 5b0e444 flow e6f9c78,global route stage of cts_16 (no overflow after 10 extra iterations),,30721,345.87 x 230.58,46.5,-145.2,-102755,-26.3,0,,,54.8,closure_run_f.rst
route_5,RTL 5b0e444 flow e6f9c78,detailed route of grt_12 at eight threads (first pass saved; stopped in the second for memory),,30721,345.87 x 230.58,46.5,,,,,79408 after the first pass,,103,closure_run_f.rst
rr_3,RTL 5b0e444 flow e6f9c78,route_repair on a copy of route_5's first pass (probe; changed nets without wire parasitics),,30721,345.87 x 230.58,46.5,-34.6,-4245,5.0,,,,,closure_run_f.rst
tree_base,RTL 5b0e444 flow 116756b,tree stage of rtl_15 up to timing repair with the trim made in the database (probe),,30721,345.87 x 230.58,46.5,-99.1,-50530,-92.9,,,,,closure_run_f.rst
tree_a,RTL 5b0e444 flow cts_share,tree stage of rtl_15 with each gate on the net two levels above its nearest leaf (stopped in the trim),,30721,345.87 x 230.58,46.5,,,,,,,,closure_run_f.rst
tree_b,RTL 5b0e444 flow cts_share,as tree_a with at most four gates a net (stopped in the trim),,30721,345.87 x 230.58,46.5,,,,,,,,closure_run_f.rst
tree_c,RTL 5b0e444 flow cts_share,gates in groups of four behind feed buffers three levels above the leaf (stopped in the trim),,30721,345.87 x 230.58,46.5,,,,,,,,closure_run_f.rst
tree_d,RTL 5b0e444 flow cts_share,groups of four two levels above the leaf with at most six feeds a net (stopped in the trim),,30721,345.87 x 230.58,46.5,,,,,,,,closure_run_f.rst
tree_e,RTL 5b0e444 flow cts_share,groups of eight three levels above the leaf with at most four feeds a net (stopped: every net full),,30721,345.87 x 230.58,46.5,,,,,,,,closure_run_f.rst
tree_f,RTL 5b0e444 flow 5281d0a,groups of eight two levels above the leaf with at most four feeds a net; timing before repair,,30721,345.87 x 230.58,46.5,-101.5,-63765,-84.6,,,,,closure_run_f.rst
rtl_16,RTL 5b0e444 flow 116756b,flow from the synthesized netlist through placement repair on a new machine (repeats rtl_15 exactly),161016,30721,345.87 x 230.58,46.5,-4.3,-43,12.3,,,,71.5,closure_run_g.rst
tree_single,RTL 5b0e444 flow 116756b,tree stage of rtl_16 up to timing repair with the gates as sinks of one tree (-no_insertion_delay) and the trim to the 90th percentile (probe),,30721,345.87 x 230.58,46.5,-101.0,-53863,-83.0,,,,9.5,closure_run_g.rst
tree_single_up,RTL 5b0e444 flow 116756b,as tree_single with every gate one level up the tree (probe),,30721,345.87 x 230.58,46.5,-105.3,-64862,-170.1,,,,9.4,closure_run_g.rst
grt_probe,RTL 5b0e444 flow 116756b,global route of tree_base (before timing repair) with three extra iterations; timing on its parasitics (probe),,30721,345.87 x 230.58,46.5,-292.1,-243039,-86.1,237,,,17.1,closure_run_g.rst
cts_17,RTL 5b0e444 flow 116756b,tree stage of rtl_16 (repeats cts_16 exactly; 5444 and 719 hold cells); its hold report left out the functional register inputs,,30721,345.87 x 230.58,46.5,-43.4,-1514,,,,,106.8,closure_run_g.rst
grt_13,RTL 5b0e444 flow c1ee1ad,global route stage of cts_17 (no overflow after 11 extra iterations); trim rounds timed unrouted trim nets and left the free-running tree 53 ps late; its repair stage stopped,,30721,345.87 x 230.58,46.5,-254.7,-139531,-73.6,0,,,16.0,closure_run_g.rst
grt_repair_probe,RTL 5b0e444 flow 116756b,repair on the global route's parasitics of grt_probe (repair_design then one setup call) and incremental route (probe),,30721,345.87 x 230.58,46.5,-117.4,-145607,-86.6,,,,78,closure_run_g.rst
grt_14,RTL 5b0e444 flow 009cfc9,global route stage of cts_17 with the trim's changed nets routed between rounds (no overflow after 11 extra iterations),,30721,345.87 x 230.58,46.5,-201.2,-109737,-25.9,0,,,19.0,closure_run_g.rst
grt_rep_1,RTL 5b0e444 flow 009cfc9,global_route_repair stage on grt_14 (stopped with GRT-0228 in setup repair after repair_design's 2395 buffers),,30721,345.87 x 230.58,46.5,-261.6,-170539,,,,,33.8,closure_run_g.rst
rtl_17,RTL 733cd59 flow da417a2,flow of the three RTL mends from synthesis through placement repair,159587,30734,345.87 x 230.58,46.5,-36.5,-4751,12.1,,,,186,closure_run_h.rst
cts_18,RTL 5b0e444 flow e670759,tree stage of rtl_16 with every hold check back before the last legalization and the report (5444 and 719 hold cells as cts_17),,30721,345.87 x 230.58,46.5,-43.4,-1514,-0.7,,,,220.8,closure_run_h.rst
cts_19,RTL 733cd59 flow da417a2,tree stage of rtl_17 (stopped in its setup call at -148.5 ps over 3422 endpoints after 95 minutes without a progress row; the netlist was replaced by rtl_18's),,30734,345.87 x 230.58,46.5,-148.5,-87406,,,,,95,closure_run_i.rst
rtl_18,RTL 733cd59 flow 8fdd2d1,synthesis without resource sharing through placement repair; every register path met and two reset-gated output ports late,163689,30734,345.87 x 230.58,46.8,-50.4,-65,10.2,,,38300,37.2,closure_run_i.rst
rtl_19,RTL 733cd59 flow a557a9b,rtl_18's netlist from global placement with the core reset synchronizer at the core's centre,163689,30734,345.87 x 230.58,46.8,-1.4,-1.8,12.6,,,38309,18.1,closure_run_i.rst
cts_20,RTL 733cd59 flow a557a9b,tree stage of rtl_19 (stopped in its setup call at -175.0 ps over 2480 endpoints after 28 minutes; worst a clock gate's enable),,30734,345.87 x 230.58,46.8,-175.0,-86057,,,,,28,closure_run_i.rst
rtl_20,RTL 733cd59 flow 98fa2e6,placement repair with the clock gates' latency; the latency also reached the registers behind the gates so the repair's own figures (-1.4 ps and hold -33.9 ps) were wrong; timed with the registers at zero as here,163689,30734,345.87 x 230.58,46.8,-54.6,-427,12.6,,,,4,closure_run_i.rst
rtl_21,RTL 733cd59 flow 2d8c7b2,placement repair with the clock gates' latency and the registers at zero; every gating check met (worst enable of cts_20 at +145.0 ps),163689,30734,345.87 x 230.58,46.8,-1.4,-1.8,12.6,,,,5,closure_run_i.rst
grt_15,RTL 5b0e444 flow e670759,global route stage of cts_18 (repeats grt_14: no overflow after 11 extra iterations),,30721,345.87 x 230.58,46.5,-201.2,-109737,-25.9,0,,,34.6,closure_run_i.rst
grt_rep_2,RTL 5b0e444 flow da417a2,global_route_repair stage on grt_15 with only the legalizations wrapped (no GRT-0228; repair_design 2395 buffers took WNS to -261.6 ps; stopped after 142 minutes in the setup call without a progress row),,30721,345.87 x 230.58,46.5,-261.6,-95716,,,,,154,closure_run_i.rst
cts_21,RTL 733cd59 flow 2d8c7b2,tree stage of rtl_21 (setup call -99.3 to -1.9 ps in about 20 minutes; 3672 and 555 hold cells),,30734,345.87 x 230.58,46.8,-25.9,-209,-4.1,,,,33.3,closure_run_i.rst
rtl_22,RTL 733cd59 flow 29d7a01,placement repair of rtl_21's placement to a 50 ps setup margin,163689,30734,345.87 x 230.58,46.8,50.2,0,12.6,,,,6.9,closure_run_i.rst
cts_22,RTL 733cd59 flow 29d7a01,tree stage of rtl_22 (setup call -51.0 ps over 378 endpoints to +0.0 ps; 714 and 554 hold cells; the enables of ort_match's aligner gates then at -36.2 ps),,30734,345.87 x 230.58,46.8,-36.2,-326,-4.1,,,,27.6,closure_run_i.rst
grt_16,RTL 733cd59 flow 2d8c7b2,global route stage of cts_21 (no overflow after 12 extra iterations),,30734,345.87 x 230.58,46.8,-170.2,-120844,-44.2,0,,,37.8,closure_run_i.rst
grt_17,RTL 733cd59 flow 29d7a01,global route stage of cts_22 (no overflow after 10 extra iterations; worst a staging write data register whose clock comes 240 ps late),,30734,345.87 x 230.58,46.8,-351.2,-83805,-54.1,0,,,36.3,closure_run_i.rst
grt_rep_3,RTL 733cd59 flow 29d7a01,global_route_repair stage on grt_17 (stopped after 11 minutes once its tree was found trimmed 200 ps late),,30734,345.87 x 230.58,46.8,,,,,,,11,closure_run_i.rst
cts_23,RTL 733cd59 flow 9e427b2,tree stage of rtl_22 with the trim kept to its first round's target (setup call -51 ps over 353 endpoints to +0.1 ps; 723 and 600 hold cells),,30734,345.87 x 230.58,46.8,-36.1,-341,-2.8,,,,30.0,closure_run_i.rst
grt_18,RTL 733cd59 flow 9e427b2,global route stage of cts_23 (no overflow after 12 extra iterations; trim rounds 564 to 612 then 594 to 636 ps with 1000 buffers),,30734,345.87 x 230.58,46.8,-119.3,-49390,-26.1,0,,,42.9,closure_run_i.rst
grt_rep_4,RTL 733cd59 flow 2d8c7b2,global_route_repair stage on grt_16 (2484 buffers for slew; setup -170.2 to -22.0 ps; 373 hold cells in 81 minutes; 246 slew pins left after the last incremental route),,30734,345.87 x 230.58,46.8,-39.6,-3685,-20.9,,,,119.3,closure_run_i.rst
grt_rep_5,RTL 733cd59 flow 9e427b2,global_route_repair stage on grt_18 (setup -119.2 to -0.5 ps in 8 minutes; 91 hold cells; 175 slew pins left after the last incremental route),,30734,345.87 x 230.58,46.8,-26.4,-596,-14.2,,,,64.5,closure_run_i.rst
rtl_23,RTL 2703c33 flow 0c84f4b,placement repair of the first netlist with the close marks (placement -75.4 ps before repair; stopped at the tree stage when the sent queue age changed the RTL),163148,30768,345.87 x 230.58,46.7,0.0,0,12.8,,,,8.3,closure_run_j.rst
route_6,RTL 733cd59 flow 9e427b2,detailed route of grt_rep_5 at eight threads (first pass 153595 violations in 99 minutes at a peak of 46.6 GB with swapping; stopped in the second pass),,30734,345.87 x 230.58,46.8,,,,,153595,,120,closure_run_j.rst
rtl_24,RTL 769ce30 flow 0c84f4b,placement repair to the 50 ps margin (placement -55.5 ps and -29.7 ns before repair),162746,30768,345.87 x 230.58,46.7,0.0,0,10.9,,,,8.7,closure_run_j.rst
cts_24,RTL 769ce30 flow 0c84f4b,tree stage of rtl_24 (setup call -98.2 ps over 428 endpoints; 3156 and 948 hold cells; worst hold into the ORT macro's write data),,30768,345.87 x 230.58,46.7,-29.1,-84,-26.4,,,,32.0,closure_run_j.rst
grt_19,RTL 769ce30 flow 0c84f4b,global route stage of cts_24 (no overflow; trim rounds 603 to 699 then 677 to 707 ps with 2861 buffers; worst u_tx_egress.skid_valid to the header registers),,30768,345.87 x 230.58,46.7,-234.8,-108101,-25.1,0,,,39.0,closure_run_j.rst
rr_4,RTL 733cd59 flow 0c84f4b (trial copy),repair after routing on route_6's first pass with placement estimates under the extracted values (no EST-0027; 692 buffers for slew and 321 hold cells; setup left out) and a whole global route for new guides (stopped by GRT-0116 congestion after 40 minutes),,30734,345.87 x 230.58,46.8,-74.5,-46609,-14.3,,153595,,53.7,closure_run_j.rst
rr_5,RTL 733cd59 flow 0c84f4b (trial copy),as rr_4 with the overflow of the guide route accepted after two extra iterations (15539 nets routed in 30 seconds; overflow 1069 at 7.2% usage; setup left out),,30734,345.87 x 230.58,46.8,-74.5,-46609,-14.3,1069,153595,,13.4,closure_run_j.rst
grt_rep_6,RTL 769ce30 flow 0c84f4b,global_route_repair stage on grt_19 (2501 buffers for slew; setup -132.1 to +0.1 ps in 14 minutes; hold on the global route's parasitics 3760 endpoints at -48.6 ps to +5.0 ps with 163 cells in 62 minutes; the last incremental global route stopped with GRT-0116),,30768,345.87 x 230.58,46.7,,,,,,,105,closure_run_j.rst
grt_rep_7,RTL 769ce30 flow 0c84f4b with hold on placement estimates (trial copy),as grt_rep_6 with hold repaired on placement estimates inside one incremental global route (4043 endpoints at -67.2 ps to +5.0 ps in 4 minutes); the last incremental global route stopped with GRT-0116,,30768,345.87 x 230.58,46.7,,,,,,,34,closure_run_j.rst
grt_rep_8,RTL 769ce30 flow f2b273a,global_route_repair stage with the whole global route at the end (ended by the machine in that route's ninth extra iteration; no result),,30768,345.87 x 230.58,46.7,,,,,,,47,closure_run_k.rst
grt_trial_a,RTL 769ce30 flow f2b273a (trial copy),global route of cts_24's netlist with 0.50 0.40 0.30 kept on M2 M3 M4 (stopped after 16 extra iterations in 48 minutes),,30768,345.87 x 230.58,46.7,,,,,,,50,closure_run_k.rst
grt_trial_b,RTL 769ce30 flow f2b273a (trial copy),as grt_trial_a with the overflow accepted after three extra iterations (horizontal overflow over the staging macros),,30768,345.87 x 230.58,46.7,,,,11963,,,5.1,closure_run_k.rst
grt_rep_9,RTL 769ce30 flow f2b273a with 0.50 0.40 0.30 on M2 M3 M4 for the final guides (trial),global_route_repair stage (stopped at its final global route once grt_trial_b showed the overflow),,30768,345.87 x 230.58,46.7,,,,,,,40,closure_run_k.rst
grt_rep_10,RTL 769ce30 flow f2b273a,global_route_repair stage on grt_19 (setup -132.1 to +0.1 ps and hold to +5.0 ps before the final whole global route; that route rerouted clock nets such as delaynet_82_clk 75 um longer; 523 slew pins),,30768,345.87 x 230.58,46.7,-67.4,-20665,-100.9,0,,,64.9,closure_run_k.rst
route_7,RTL 769ce30 flow f2b273a,detailed route of grt_rep_10 at eight threads (stopped at 40% of its first pass after 25 minutes and 35.7 GB with 19415 violations so far once grt_trial_c showed the clock kept),,30768,345.87 x 230.58,46.7,,,,,,,26,closure_run_k.rst
grt_trial_c,RTL 769ce30 flow f2b273a without its final whole global route,global_route_repair stage ending with the incremental route and its overflow accepted (4 on M2; clock nets keep their trimmed wires; 176 slew pins); its database is installed as the stage result,,30768,345.87 x 230.58,46.7,-68.0,-28745,-43.9,4,,,46,closure_run_k.rst
route_8,RTL 769ce30 flow b93b06d,detailed route of the repair stage's incremental guides at eight threads (first pass 158370 violations in 98 minutes at a peak of 47.8 GB; M2 eolKeepOut 33633 and shorts 22677; M7 carries 46 mm of 2.28 m; stopped early in its second pass with the first pass saved),,30768,345.87 x 230.58,46.7,,,,4,158370,,98,closure_run_k.rst
rtl_25,RTL 0307dbd flow f6ce603,placement repair to the 50 ps margin (placement -52.8 ps and -41.3 ns before repair; synthesis to placement repair in 22 minutes),162518,30770,345.87 x 230.58,46.7,0.0,0,11.9,,,,22.3,closure_run_l.rst
cts_25,RTL 0307dbd flow f6ce603,tree stage of rtl_25 (branch means 498 to 657 ps then 639 to 655 ps with 3649 trim buffers; 4768 and 929 hold buffers),,30770,345.87 x 230.58,46.7,-47.4,-127,-12.6,,,,19.2,closure_run_l.rst
grt_20,RTL 0307dbd flow f6ce603,global route stage of cts_25 (no overflow; M2 50.7% and M7 7.0%; trim rounds 615 to 668 then 650 to 693 ps with 1073 buffers; worst u_tx_egress.header[73]),,30770,345.87 x 230.58,46.7,-135.6,-95362,-28.6,0,,,22.3,closure_run_l.rst
grt_rep_11,RTL 0307dbd flow f6ce603,global_route_repair stage on grt_20 (2418 buffers for slew; setup and one hold buffer on its incremental route with no overflow; then a whole global route for the data nets' guides with no overflow while 10217 clock nets keep 214851 guides; worst hc_tdata[118] into the aligner's spare register behind three hold cells),,30770,345.87 x 230.58,46.7,-74.1,-5457,-20.6,0,,,46.8,closure_run_l.rst
route_9,RTL 0307dbd flow f6ce603,detailed route of grt_rep_11 at eight threads (first pass 85047 violations in 36 minutes at a peak of 47.8 GB; then 25811 22941 10315 8319 7497 and 6786 after pass 6; stopped there with every pass saved),,30770,345.87 x 230.58,46.7,,,,0,6786,,181,closure_run_l.rst
