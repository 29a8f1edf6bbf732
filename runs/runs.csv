run,level,stage reached,setup WNS SS (ps),setup TNS SS (ps),hold WNS FF (ps),overflow,DRC,cell area (um2),utilization (%),record
slice-p1,ni_slice,placed (earlier RTL),-12.8,-47.8,-10.4,not run,not run,9034,45.2,slice_p1.rst
slice-p2,ni_slice,failed in legalization (DPL-0033),,,,not run,not run,,,slice_p2.rst
slice-p3,ni_slice,placed,-60.7,-1587.9,-9.3,not run,not run,8872,44.5,slice_p3.rst
slice-p4,ni_slice,placed,-60.7,-1588.1,-9.3,0,not run,8944,44.8,slice_p4.rst
top-p1,ni_top,failed in grid (PDN-0179) then global placement (GPL-0305),,,,not run,not run,,,top_p1.rst
slice-p5,ni_slice,placed,-14.1,-151.3,-9.2,0,not run,8406,42.5,slice_p5.rst
top-p2,ni_top,placed,-104.1,-1282.8,15.0,not run,not run,3646,,top_p2.rst
top-p3,ni_top,failed in global placement (GPL-0304),,,,not run,not run,,,top_p3.rst
slice-p6,ni_slice,placed,-116.4,-12750.4,-9.2,not run,not run,8449,42.7,spine_split.rst
slice-p7,ni_slice,placed,-70.8,-16984.8,-9.2,not run,not run,8505,42.9,spine_split.rst
slice-p8,ni_slice,placed,-47.8,-517.8,-9.2,not run,not run,8505,42.9,spine_split.rst
top-p4,ni_top,placed,-42.4,-786.5,15.0,not run,not run,3639,,spine_split.rst
slice-p9,ni_slice,placed,-18.2,-323.2,-9.2,not run,not run,8507,42.9,spine_split.rst
top-p5,ni_top,placed,-42.4,-737.1,15.0,not run,not run,3644,,spine_split.rst
top-gr1,ni_top,global route stopped after 63 min in overflow iterations (GRT-0102 24/30),,,,not measured,not run,,,top_congestion.rst
slice-gr1,ni_slice,global route of the slice after the tree on M2 to M5 (3 iterations),,,,5082,not run,,,routing_layers.rst
slice-gr2,ni_slice,the same on M2 to M6,,,,15,not run,,,routing_layers.rst
top-gr2,ni_top,global route of placed top-p5 (2 iterations),,,,328119,not run,,,routing_layers.rst
top-gr3,ni_top,the same with the slice's M6 obstruction removed,,,,6702,not run,,,routing_layers.rst
top-gr4,ni_top,slice M6 blocked only west of 64.8 um,,,,6702,not run,,,routing_layers.rst
top-gr5,ni_top,inject merge by rows and new slice views (3 iterations),,,,2235,not run,,,routing_layers.rst
slice-r1,ni_slice,global route after repair; detailed route converged but lost at fill (DPL-0050),-78.8,-2940.1,-2.0,0,not run,,,first_pass.rst
top-r1,ni_top,global route without repair on the slice's views after its tree; detailed route stopped at 34238 violations,-515.6,,-65.7,5973,not run,,,first_pass.rst
slice-r2,ni_slice,detailed route converged; fill and GDS; sign-off command figures in runs/signoff.csv,-55.2,-2888.3,-1.4,0,0,9195,46.3,second_pass.rst
top-r2,ni_top,band regions and 19 reset registers on the slice views after its tree; detailed route held to 6 iterations; fill and GDS,-672.4,-332383.1,-54.4,13222,4727,,,second_pass.rst
slice-t0,ni_slice,clock tree and its repair on one placement in the new outline (stock tree settings),-62.6,,5.0,not run,not run,,,clock_trees.rst
slice-t1,ni_slice,clock tree with clock gates copied per 24 registers and leaves of 8,-55.8,,5.0,not run,not run,,,clock_trees.rst
slice-t2,ni_slice,clock tree with gate copies per 16 and BUFx16f,-85.9,,5.0,not run,not run,,,clock_trees.rst
slice-t3,ni_slice,clock tree with gate copies per 40 and BUFx16f and BUFx24,-95.8,,5.0,not run,not run,,,clock_trees.rst
slice-t4,ni_slice,clock tree with gate copies per 24 and a 40 um leaf diameter,-78.0,,4.9,not run,not run,,,clock_trees.rst
slice-t5,ni_slice,clock tree as slice-t1 with clock-gate clusters of 16 over 50 um,-81.6,,5.0,not run,not run,,,clock_trees.rst
slice-t6,ni_slice,clock tree as slice-t1 with a 40 ps clock slew limit and BUFx16f,-66.3,,5.0,not run,not run,,,clock_trees.rst
slice-r3a,ni_slice,global route in the new outline (port registers left where the placer put them),-36.1,,-59.4,0,not run,,,third_pass.rst
slice-r3,ni_slice,detailed route converged (0 violations after 12111 s); ECO stage stopped (router pass at 970847 violations); fill and GDS from the routed database,-43.2,-2252.0,-4.0,0,0,,,third_pass.rst
top-t1,ni_top,clock tree trial at SS: H-tree of BUFx16f and registers behind 16 delay buffers at the root (slice views after their tree),,,,not run,not run,,,clock_trees.rst
top-t2,ni_top,clock tree trial at SS: BUFx24 H-tree with the leaf between each row's pins and four balanced register taps,,,,not run,not run,,,clock_trees.rst
top-r3,ni_top,new outline and north end to the tree; global route stopped after 5 rounds of rip-up (36237 gcells of overflow before rip-up),-955.8,-27082.2,-55.0,36237,not run,,,third_pass.rst
slice-r4,ni_slice,eager RTL with global-route margins; detailed route ended by the out-of-memory killer in its second iteration (32778 violations after the first),-132.0,,11.6,0,not run,,,fourth_pass.rst
slice-t7,ni_slice,clock tree with gate copies per 8 registers (1389 copies); stopped before repair,-1089.6,-274781.6,,not run,not run,,,fourth_pass.rst
slice-t8,ni_slice,global route with the admission pipeline gate enable and request queue load enables,-92.8,,2.2,0,not run,,,fourth_pass.rst
slice-t9,ni_slice,global route with the request queue written out and SLVT for repair,-26.9,,7.4,0,not run,,,fourth_pass.rst
slice-t10,ni_slice,global route with the register port loading every cycle,-3.6,,-19.3,0,not run,,,fourth_pass.rst
top-t4a,ni_top,placement with eject FIFO columns and a 250 ps slew bound; global route without rip-up,-231.8,,,45383,not run,,,fourth_pass.rst
top-t4b,ni_top,placement with unchained eject repeaters; global route without rip-up,,,,26365,not run,,,fourth_pass.rst
top-t5,ni_top,placement with merge registers in the channels; global route without rip-up,,,,44825,not run,,,fourth_pass.rst
top-t6,ni_top,placement with merge registers over the slices' inner part; global route without rip-up,,,,17944,not run,,,fourth_pass.rst
top-t7,ni_top,placement with the north merge register in the band; global route without rip-up,,,,12964,not run,,,fourth_pass.rst
top-t8,ni_top,placement with wires estimated on M6 and M7; global route with no overflow placed and after the tree and repair; detailed route converged (0 violations after 6616 s),-170.5,-1727.3,-49.3,0,0,,,fourth_pass.rst
slice-t11,ni_slice,global route of slice-t10's tree with clock nets on M4 to M6,-49.9,,3.7,0,not run,,,fifth_pass.rst
slice-r5,ni_slice,detailed route of slice-t10's global route; ended unfinished by the machine's shutdown,,,,0,not run,,,fifth_pass.rst
top-t8b,ni_top,top-t8's routed database through the new extraction and ECO stages and the GDS; sign-off routing and LVS pass every rule item,,,,0,not run,,,fifth_pass.rst
top-r5,ni_top,global route on slice-t10's views after its tree with clock taps from the row leaves; detailed route ended unfinished by the machine's shutdown,-147.0,,-12.3,0,not run,,,fifth_pass.rst
slice-r6,ni_slice,global route from synthesis at 729634e (write port load enable; every inverter-fed output register beside its pin; clock nets on M4 to M6),-111.1,-47133.7,12.0,0,not run,,,fifth_pass.rst
slice-t12,ni_slice,global route from slice-r6's scan database with inverter-fed output registers moved only for ports of at most two bits,-46.9,-3616.8,12.0,0,not run,,,fifth_pass.rst
top-t9,ni_top,global route on slice-r6's views after its tree,-45.1,-892.2,-4.7,0,not run,,,fifth_pass.rst
slice-t13,ni_slice,global route from synthesis at d725698 (write port select in the last gate and the placement rule of slice-t12); continued as run slice-r7,-19.0,-381.4,12.0,0,not run,,,fifth_pass.rst
top-r7,ni_top,global route on slice-t13's views after its tree; detailed route started,-32.8,-1237.8,-32.8,0,not run,,,fifth_pass.rst
slice-t14,ni_slice,clock tree of slice-t13's placement with -distance_between_buffers 40 (port registers 301.1 to 416.5 ps at SS; not taken),-25.0,-2182.6,-35.7,,not run,,,fifth_pass.rst
slice-r7,ni_slice,detailed route of slice-t13 (0 violations after 7138 s); extraction; report-only ECO; final; GDS; sign-off FAIL on setup and hold and clock slew with port skew and slew open,-26.0,,-1.3,0,0,9760.2,52.3,fifth_pass.rst
slice-eco1,ni_slice,ECO stage with repair and incremental route on slice-r7's routed database (17 cells; 1976 violations after the router's first pass; stopped at 65 min without converging),,,,,1976,,,fifth_pass.rst
top-r7-signoff,ni_top,sign-off groups without DRC and the bench on run top-r7 with run slice-r7's final views: 13 pass (LVS; grid; parasitics; corners; equivalence; sdc) and structure passes with the tied address bits allowed; routing 6 Rect Only markers; setup; hold; IR; clocks; slew open,-103.1,-7264.0,-9.2,0,not run,,86.1,fifth_pass.rst
slice-t15,ni_slice,clock tree of slice-r7's placement with a buffer of its own for each macro's clock pins (port registers 303.0 to 358.2 ps at SS against 303.0 to 420.9; 2057 hold buffers against 2710),,,,,not run,,,sixth_pass.rst
slice-r7e,ni_slice,threshold-voltage ECO on slice-r7's routed database (359 swaps); final; GDS; views; sign-off FAIL on setup (-11.5 ps) with slew and clocks open; hold passes,-11.5,-223.2,2.7,0,0,9760.2,52.3,sixth_pass.rst
top-r8,ni_top,synthesis to GDS on slice-r7's final views; global route no overflow (-34.9 setup and +8.5 hold); detailed route 3 Rect Only markers after 28 iterations; threshold-voltage ECO (1527 swaps),-55.5,-569.4,-12.9,0,not run,,86.0,sixth_pass.rst
top-r8-signoff,ni_top,sign-off groups without DRC and the function groups on top-r8 with slice-r7e's final views: 14 pass (LVS; structure; grid; equivalence); setup; hold; IR; clocks; slew open; routing 3 markers,-55.5,-569.4,-12.9,0,not run,,86.0,sixth_pass.rst
slice-r8,ni_slice,tree stage with macro clock buffers and mwr_ready useful skew on slice-r7's placement; global route with the 260 ps slew bound (no overflow); detailed route 0 violations after 8 iterations (12340 s at 8 threads; restarted from its global routes); threshold-voltage ECO (195 swaps); final; GDS; views; sign-off FAIL on clock slew at TT alone (295.4 ps at 39 pins),9.4,0.0,7.7,0,0,9827.0,52.6,seventh_pass.rst
top-r9,ni_top,placement with the inject credit registers beside their pins; tree stage with far-sink buffers and port registers at the mean on slice-r8's global-route views; global route (2 overflow); detailed route 0 violations after 10 iterations (5849 s at 6 threads); threshold-voltage ECO (1141 swaps) on slice-r8's final views; sign-off groups without DRC and the bench: routing clean and LVS pass; setup; hold; clocks; slew open,-74.5,-1448.0,-38.4,2,not run,3983.1,,seventh_pass.rst
slice-eco2,ni_slice,trial: incremental global route of slice-r8's 91 detoured clock nets with the signal range set to M4-M6 (not applied: guides stayed on M2 and M3) and a detailed route of those nets; stopped at DRT-1231 on an untouched scan-enable pin after 21 min (1018 violations in the first iteration),,,,,1018,,,seventh_pass.rst
slice-r9,ni_slice,tree stage with clock-gate copies on one side of each macro on slice-r7's placement; global route (no overflow; 80 clock nets over 60 um against 95); detailed route 0 violations after 10 iterations (12286 s at 8 threads); threshold-voltage ECO (38 swaps); final; GDS; views; sign-off OPEN on clock slew at TT alone (61.9 ps at 2 pins),4.1,0.0,7.6,0,0,9768.6,52.3,eighth_pass.rst
top-r10,ni_top,synthesis to GDS on slice-r8's final views with the new grid (M9 pairs every 7.2 um; M8 over the slices) and the tree's inner nets on M4-M7; global route 1 overflow; detailed route 0 violations after 7 iterations (5207 s at 6 threads); threshold-voltage ECO (595 swaps); sign-off groups without DRC; LVS and the bench: setup +4.1 ps; port skew 40.7 ps; IR 1.88%/1.91% pass (with slice-r9's views); hold; slew; clock slew open,4.1,0.0,-22.8,1,not run,3992.0,,eighth_pass.rst
top-r10e,ni_top,trial: routed ECO with new cells on top-r10's routed database (9 slew and 38 hold buffers; 94 nets); stopped in the detailed router's first iteration (784 violations at 60% after 13 min),,,,,,,,eighth_pass.rst
slice-r11a,ni_slice,trial: routed ECO on slice-r9's ECO database (two clock leaves split; 6 nets) with the guides of untouched nets cleared; stopped once at DRT-1231 and rerouted in the same session; the router dropped the wires of every net without guides (6 of 59986 nets kept wires); not used,,,,,690,,,ninth_pass.rst
slice-r11b,ni_slice,trial: as slice-r11a with every net's guides kept; DRT-1231 at a scan-enable pin 12 min into the first pass; rerouted in the same session: 14018 violations at 60% of its first pass; stopped,,,,,14018,,,ninth_pass.rst
slice-r11c,ni_slice,trial: as slice-r11b with the pin's net rerouted from the start; ended by the out-of-memory killer at 80% of the first pass (28.1 GB beside the top's route pass),,,,,1604,,,ninth_pass.rst
slice-r11d,ni_slice,trial: as slice-r11c alone; first pass 26 min to 1895 violations; second pass at 1881 after 16 min; stopped (about three hours from done at run slice-r9's pace); the slice stays at run slice-r9,,,,,1881,,,ninth_pass.rst
top-r12,ni_top,routed ECO on top-r10 with slice-r9 views: eco_route (2 clock-leaf splits and 61 repeaters; route 0 violations after 7 iterations in 3724 s at 6 threads) and eco_hold (160 swaps and 12 hold buffers; route 0 violations in 2278 s at 12 threads); final; GDS; sign-off groups without DRC and the bench: 16 pass (hold; clocks; IR; LVS; routing); setup at SS; slew at 3 far-sink clock-buffer inputs and levels open; DRC pass (4980 s),-9.3,-32.4,5.0,1,pass,4002.4,,ninth_pass.rst
slice-r13,ni_slice,routed ECO on slice-r9's routed database with core inputs at 480 ps: eco (95 setup and 2 clock-buffer swaps; 4.7 ps at SS); eco_route (2 clock-leaf splits; the tree's non-default rule taken off 1097 nets; one restart at DRT-1231; route 67 then 0 violations in 8 min at 12 threads; stage 1051 s; peak 27.1 GB); eco_repeat and eco_hold add nothing (hold 5.5 ps at FF); final; GDS; views; sign-off SIGNOFF PASS (28 groups; clock slew 51.3 ps at TT) at 16a9501 (1409 s),4.5,,5.5,0,pass,9769.2,52.30,tenth_pass.rst
top-r13,ni_top,routed ECO on top-r12's route database with slice-r13 views: eco_repeat (new stage: 9 repeaters on nets over 305 ps at SS incl. a copy of a split leaf's driver for two far-sink clock buffers; route 638 then 0 violations in 6 iterations; 1918 s at 8 threads; one earlier start ended by the out-of-memory killer) and eco_hold (106 swaps and 5 hold buffers; route 0 violations in its first pass; 1008 s); final; GDS; sign-off groups at 606fd4d (904 s); full sign-off with --record at 7cb8883 (2535 s): SIGNOFF OPEN, 28 groups pass (DRC; levels; slew; hold; bench; coverage; mutants), setup at SS open (5 endpoints: eject bits into slice 3 and core inputs into slices 6 and 2),-5.6,-12.7,5.3,1,pass,4003.3,,tenth_pass.rst
top-r14,ni_top,trial: top-r13's repeat database through a hold pass with setup repeaters and port-buffer sizing (3 repeaters and 16 port buffers to BUFx3; route 169 then 0 in 1346 s at 12 threads); a repeater legalized 52 um into the spine: setup -56.6 ps at SS on 10 endpoints at sign-off; backed out,-56.6,-126.8,,1,not run,,,tenth_pass.rst
top-r15,ni_top,routed ECO on top-r13's repeat database with slice-r13 views: eco_hold with the new tree step (7 tree cells to SLVT: three taps and the north half's delay chain) and launch advance (two eject leaves to SLVT) in 80 swaps and 6 hold buffers; route 0 violations in its first pass (967 s at 8 threads; peak 19.2 GB); final; GDS; sign-off groups of timing at 91e1493; full sign-off with --record at 985888e: SIGNOFF PASS (29 groups; setup +1.2 ps at SS; hold +3.7 ps at FF; clock slew 37.1 ps; port skew 39.3 ps; IR 1.91%; DRC; LVS; levels),1.2,0.0,3.7,,pass,4003.4,,eleventh_pass.rst
top-r16,ni_top,trial: top-r13's route database through a repeat pass that also repeats slice input nets over 100 ps at SS at routed midpoints (616 repeaters; route 10719 then 596 then 195 then 0 in 1535 s at 12 threads) and the hold pass (1340 s); final: setup -170.8 ps at SS in the flow (multi-load chain nets detoured through the spine; 354.7 ps of slew at u_slice3/ej_flit[39]); not signed off; backed out,-170.8,-880.1,-4.1,,not run,,,eleventh_pass.rst
top-r17,ni_top,routed ECO on top-r13's route database: eco_repeat with 114 repeaters (single-load slice nets over 150 ps at SS at routed midpoints; route 0 violations in 1414 s at 12 threads) and eco_hold (tree and launch-advance swaps; 59 swaps; 11 hold buffers; 1289 s); final; GDS; full sign-off with --record at 8c5a7f9: SIGNOFF PASS (29 groups; setup +0.1 ps at SS; hold +4.1 ps at FF); flat timing setup -48.4 ps at SS and hold -20.9 ps at FF,0.1,0.0,4.1,,pass,4019.1,,eleventh_pass.rst
top-r18,ni_top,routed ECO on top-r17's repeat database: eco_hold aimed at flat timing (flat slack of the repeat layout with slice-r13's netlist and parasitics: -77.3 ps setup and -28.2 ps hold; 319 swaps incl. 6 launch advances; 1892 hold buffers; route 185 then 0 violations; 1471 s at 12 threads); final; GDS; full sign-off with --record at 7d05ae8: SIGNOFF PASS (29 groups; setup +0.1 ps at SS; hold +3.1 ps at FF; 3885 s); flat timing setup -18.2 ps at SS (142 endpoints) and hold -6.8 ps at FF (13 endpoints),0.1,0.0,3.1,,pass,4156.2,,twelfth_pass.rst
revb-f1,ni_slice,revision-B slice from synthesis to views in the base outline and pins (patch of 7d05ae8; 57968 cells; sign-off at e0df00f: SIGNOFF FAIL on port skew 55.0 ps and utilization 57.39%; place 310 s at 6 threads; tree -5.2 ps; global route +14.6 ps; detailed route 31125 then 0 violations in 6947 s at 12 threads; ECO stages 13 min); sign-off of ni_slice_revb: frozen pins and outline pass; slack passes; port skew of clk 55.0 ps against 44.4 fails; the top's final stage on its views reads -21.5 ps of setup at SS in the flow,8.1,0.0,7.3,,see record,,,revb_first_layout.rst
slice-t19,ni_slice,trial: the mended RTL of 5bea10b (reply queue of 8) from synthesis to global route in the base outline (52336 cells at synthesis; place 229 s and tree 337 s at 6 threads; global route 1395 s with no overflow; setup +6.7 ps at SS and hold +11.5 ps at FF by the flow's estimate); detailed route stopped at its start when the queue became 7 places; not routed,6.7,,11.5,0,not run,8857,47.7,thirteenth_pass.rst
slice-r20,ni_slice,global route of 30e71c0 (52343 cells; tree -35.1 ps; global route 2074 s at 6 threads); detailed route stopped after its first iteration (29099 violations) for the order pointer mend; not routed,-23.8,,11.0,0,not run,,,fourteenth_pass.rst
slice-r21,ni_slice,global route of 2f19e1a (52572 cells; tree -2.0 ps; global route 1436 s); detailed route at 12 threads 30219 then 6160 then 4700 violations; ended with the session; not routed,3.0,,12.0,0,not run,,47.7,fourteenth_pass.rst
top-r20,ni_top,global route on slice-r20's tree views (place 91 s; tree 399 s; global route 1204 s); detailed route at 3 threads 19085 to 20 violations in eight iterations; stopped for memory; not routed,-43.5,,4.4,0,not run,,,fourteenth_pass.rst
revb-f2,ni_slice,revision-B slice of the patch on 30e71c0 to global route (58375 cells); not routed,-4.3,,12.0,0,not run,10255,,fourteenth_pass.rst
slice-t22,ni_slice,trial: 0937550 to the tree for the top's views (52577 cells; place 387 s; tree 585 s at 8 threads; tree -2.0 ps after repair); views and clock report at the tree,-2.0,,,not run,not run,9270,,fourteenth_pass.rst
top-r21,ni_top,global route on slice-t22's tree views (tree 545 s; global route 1249 s at 6 threads); detailed route 19005 violations after its first iteration; stopped in its second after 2 h 39 min; not routed,-23.5,,3.6,0,not run,,,fourteenth_pass.rst
slice-r22,ni_slice,global route of d8a8c31 (52982 cells; place 536 s; tree 755 s at 8 threads; global route 2854 s); clock 316.3 ps mean below the pin; detailed route at 10 threads 30151 violations after its first iteration (63 min; 24.1 GB); stopped in its second; not routed,-38.2,,7.9,0,not run,9295,,fourteenth_pass.rst
slice-r23,ni_slice,layout of d8a8c31's RTL at 7a321b4 from synthesis at 14 threads (52982 cells; place 397 s; tree 656 s; global route 2288 s; the same figures as run slice-r22); detailed route at 14 threads 30151 then 5924; 4635; 501; 132; 26 and 20 violations after seven iterations (4 h 41 min); ended unfinished with the pass; not routed,-38.2,,7.9,0,20,9295,,fifteenth_pass.rst
top-r22,ni_top,global route on slice-r23's tree views at 4 threads (place 130 s; tree 566 s; global route 1710 s); detailed route not started,-36.5,,-0.2,0,not run,,,fifteenth_pass.rst
revb-f3,ni_slice,revision B at 7a321b4 to global route at 4 threads beside slice-r23's detailed route (58853 cells; floorplan the same as the base slice's; place 650 s; tree 1239 s; global route 3906 s); detailed route not started,-26.1,,8.7,0,not run,10289,,fifteenth_pass.rst
slice-r24,ni_slice,layout of d8a8c31's RTL at c44e16b from synthesis (14 threads to global route: place 463 s; tree 699 s; global route 2532 s; the same figures as run slice-r23); detailed route at 11 threads beside top-r23's: 30151 violations after iteration 0 (54 min; 24.3 GB) and 5924 after iteration 1 (88 min; 27.1 GB); stopped in iteration 2; not routed,-38.2,,7.9,0,5924,9295,,sixteenth_pass.rst
top-r23,ni_top,global route on slice-r24's tree views at 4 threads (place 166 s; tree 599 s; global route 1861 s; the same figures as run top-r22); detailed route at 4 threads stopped 85 min into iteration 0 (12988 violations at its 80% mark),-36.5,,-0.2,0,not run,,,sixteenth_pass.rst
slice-t23,ni_slice,trial: global route of slice-r24's tree with adjustments M2 0.6; M3 0.5; M4 0.3; M5 0.15; M6 0.15 (4 threads); overflow left after three rounds of 30 extra iterations (two clock nets' rules taken off by the router); stopped after 68 min,,,,overflow,not run,,,sixteenth_pass.rst
slice-t24,ni_slice,trial: global route of slice-r24's tree with adjustments M2 0.7; M3 0.6; M4 0.35; M5 0.15; M6 0.15 (4 threads); overflow left after two rounds of 30 extra iterations (54 clock nets' rules taken off by the router); stopped in the third round after 67 min,,,,overflow,not run,,,sixteenth_pass.rst
slice-t25,ni_slice,trial: global route of slice-r24's tree with adjustments M2 0.45; M3 0.4; M4 0.25; M5 0.15; M6 0.15 (4 threads; 3909 s; one clock net's rule taken off by the router); no overflow; detailed route at 11 threads reached the 50% mark of iteration 0 in 14 min 0 s with 6096 violations (slice-r24: 13 min 40 s and 6863) and was stopped,-14.7,,8.9,0,not run,,,sixteenth_pass.rst
slice-t26,ni_slice,trial (scripts/route_trial.tcl base): slice-r25's tree database unchanged; pin access (1153 s) then plain global route and detailed route at 4 threads beside slice-t27 and slice-t28; iteration 0 at 10% in 2 min 40 s and 20% in 8 min 29 s; stopped,,,,0,not run,,,seventeenth_pass.rst
slice-t27,ni_slice,trial (scripts/route_trial.tcl no_pdn_upper): supply grid cut to its M1 and M2 rails (3537 supply shapes against 147255); 4 threads; iteration 0 at 10% in 2 min 55 s; 20% in 7 min 30 s; 30% in 11 min 8 s with 5053 violations; stopped,,,,0,not run,,,seventeenth_pass.rst
slice-t28,ni_slice,trial (scripts/route_trial.tcl pdn_macro): M5 straps at 10.8 um over the logic and 2.16 um over the macros (35740 supply shapes); 4 threads; iteration 0 at 10% in 2 min 37 s; 20% in 7 min 13 s; 30% in 11 min 24 s with 5540 violations; stopped,,,,0,not run,,,seventeenth_pass.rst
slice-t29,ni_slice,trial (scripts/route_trial.tcl no_ndr): the tree builder's rule taken off 1115 nets before a plain global route (no separate pin access); 5 threads beside slice-t30; iteration 0 at 10% in 1 min 51 s; 20% in 4 min 51 s; 30% in 7 min 7 s with 5648 violations; stopped,,,,0,not run,,,seventeenth_pass.rst
slice-t30,ni_slice,trial (scripts/route_trial.tcl combo): slice-t28's grid; the rule taken off and M6 open to signals over the whole slice; 5 threads; iteration 0 at 10% in 1 min 45 s; 20% in 4 min 2 s; 30% in 5 min 59 s with 4343 violations; stopped,,,,0,not run,,,seventeenth_pass.rst
slice-r25,ni_slice,layout of d8a8c31's RTL at 53b384a to 5b1ade0 from synthesis (14 threads to the tree: place 454 s; tree 741 s; global route 4165 s at 3 threads; the figures of slice-r24); detailed route at 11 threads with the tree builder's rule off in two stages: iterations 0 to 3 (25560; 4379; 3105; 132 violations; about 69 min) then from that database 0 violations (3576 s for three starts; two stopped at DRT-1231); ECO stages (657 swaps; 3 clock leaves split; no hold buffers); final; GDS; sign-off stopped after 35 min with slack failed (setup -34.2 ps at SS on 51 endpoints) and routing; drc; ir; mutants and gatesim not reported; not signed off,-34.5,-391.5,4.9,0,0,,,seventeenth_pass.rst
top-r24,ni_top,on slice-r25's tree views at 4 threads (place 192 s; tree 666 s; global route 1897 s; the figures of top-r23); first route stage with the tree builder's rule off 70 nets: iteration 0 in 88 min 39 s (18362 violations; 15.6 GB); stopped at the 40% mark of iteration 1 (12770) when the pass ended; not routed,-36.5,,-0.2,0,not run,,,seventeenth_pass.rst
