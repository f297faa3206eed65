run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place_first,52122d3,6_2_place,0.662,0.000,-0.686,,,2764944,router estimate 902 violations at the column gaps; hold is macro input hold on ideal clocks
place_channels,3d278f1,6_2_place,0.741,0.000,-0.696,,,2763068,column gaps closed to cells; estimate 120 violations
place_trial,3b60c41,6_2_place,0.750,0.000,-0.678,,,2764527,capture registers at their pins; estimate 199 violations; utilization 55.9%
cts_first,3b60c41,7_cts,0.604,0.000,0.100,,,2794238,macro clocks 0.33 to 0.74 ns ahead of their slices
route_first,3b60c41,8_route,0.619,0.000,0.097,0,0,2798344,extracted; no antenna violation; utilization 56.6% fails the floorplan check
route_ports,8ae34f8,8_route,0.885,0.000,0.107,0,0,2754472,constraints read once behind the tree; sign-off setup +0.936 hold +0.068 DRC 0 LVS pass IR 0.54%; crossings fail at chain ends
route_gated,365b25f,8_route,0.856,0.000,0.062,0,0,2765189,scan outputs gated by scan_en; 8 um Metal5 over the descriptor macros; macro lead 0.58 to 0.94 ns
place_final,fa52d1a,6_2_place,0.614,0.000,-0.682,,,2727423,port buffers held at 4x drive; estimate 153 violations; utilization 55.1%
route_final,fa52d1a,8_route,0.573,0.000,0.098,0,0,2762749,sign-off electrical and slack pass; macro lead 0.51 to 0.99 ns; utilization 55.8%
signoff_final,fa52d1a,final,0.292,,0.081,0,0,,make signoff: 29 checks pass and record fails; own checks pass but for the clock trunk past the root buffer
release,fa52d1a,9_final,0.292,0.000,0.081,0,0,2762749,sign-off PASS with --record; own clock check fails on the clk trunk width; EM 83.3%; IR 0.47%
outline_place,9d30c9d,6_2_place,0.645,0.000,-0.677,,,2726837,final outline 2910 x 1940 um on ideal clocks; 51.8% at the first placement
trunk_rule,9d30c9d,8_1_global,0.546,0.000,0.100,0,,2765683,doubled rule on every trunk from the tree stage
trunk_plain,9d30c9d,8_1_global,0.517,0.000,0.101,0,,2766664,same placement and trees without the rule
outline_route,9d30c9d,8_route,0.747,0.000,0.105,0,273,2766149,router check finds 273 TopVia1 faults at macro halo edges; utilization 53.0%
outline_signoff,9d30c9d,final,0.797,,0.093,0,335,,sign-off fails drc on TV1.a TV1.b and M5.b and record; own clock check fails on three pin pieces
grid_fixed,1a86c4b,8_route,,,,0,5,,TopMetal1 offset from the row ends; detailed route stops on five faults at the tck pin bar off the 5 nm grid and 276 antenna violations
final_place,0b58e41,6_2_place,0.732,0.000,-0.689,,,2728965,rows 1 um from the keep-out; 51.7% at the first placement
final_global,0b58e41,8_1_global,0.748,0.000,0.100,0,,2764750,doubled trunks; 16x roots; pin bars on the 5 nm grid
final_route,0b58e41,8_route,0.766,0.000,0.065,0,0,2764750,router check 0; antennas 0; utilization 52.9%; own clock check passes
release_1.0,0b58e41,final,0.466,0.000,0.079,0,0,,SIGNOFF PASS with --record; every own check passes; EM 73.2%; IR 0.52%; MBIST 51.4 mW EM 51.4%
eco_1.1,c68a453,10_eco,0.466,0.000,0.079,0,0,2764750,kit metal fill in the database (463111 boxes); router check 0; every check but the kit density rules passes (12 density rules open); own checks pass
eco_1.1_run2,73a4a47,final,0.466,0.000,0.079,0,0,2764750,fill in three steps (1256737 metal boxes in the database); router check 0; LVS clean with fill; every metal density rule passes; drc fails the kit's off-grid rules on every filler layer (gap fill off the 5 nm grid at tile edges) and the two open Activ density rules
eco_1.1_run3,9d57bbb,final,0.466,0.000,0.079,0,0,2764750,fill in three steps on the 5 nm grid (1256744 metal boxes in the database); router check 0; SIGNOFF OPEN with drc open on the two Activ density rules alone; every metal density rule passes; LVS clean; every own check passes; make handoff passes
eco_1.1_run4,c62942c,final,0.466,0.000,0.079,0,0,2764750,decap cells in the filler sites outside the south-west window (256394 sg13g2_decap_4); Activ 35.98% global; router check 0; LVS clean; SIGNOFF OPEN with drc open on the south-west Activ window alone (12.70%); own checks pass; first sign-off stopped by the machine running out of memory and made again
r12_gating,bd751a4,8_route,0.784,0.000,0.082,0,0,2728940,working copy: synthesis with clock gates (538 inferred) on the 1.0 flow; 40720 placed instances; sign-off power 49.56 mW (power check alone)
r12_ties,bd751a4,8_route,0.803,0.000,0.071,0,0,2725601,working copy: ties shared 8 a tie and held (1744 to 232); 39592 instances
r12_no_placer_repair,bd751a4,8_route,0.886,0.000,0.100,0,0,2729827,working copy: timing-driven placement without its own repair; later repair added as much (4232 load buffers) and 1473 hold buffers; rejected
r12_read_data,bd751a4,8_route,0.662,0.000,0.061,0,0,2723874,working copy: the 864 macro read-data nets held unbuffered after their capture registers moved to the pins; 39444 instances
r12_fitted_wires,bd751a4,8_1_global,-0.223,-0.223,0.100,0,,,working copy: estimates fitted per layer to the sign-off extraction; global route read -0.223 on the crossbar read path (1912 um routed for 479 um apart) and stopped at the stage gate; rejected
r12_scaled_wires,bd751a4,8_route,0.648,0.000,0.103,0,0,2731629,working copy: platform estimates and extraction at the slow corner (capacitance x 1.12) with the technology's via resistances; 40519 instances
r12_margins,bd751a4,8_route,0.621,0.000,0.060,0,0,2734514,working copy: repair slew and load margins 10% to 0 and hold margin 0.10 to 0.05 before routing; area within run-to-run spread
r12_gate_buffers,bd751a4,8_route,0.650,0.000,0.065,0,0,2722802,working copy: 37 gate-driven buffers taken out behind clock gates (sinks within 40 um); 39193 instances
r12_high_effort,bd751a4,8_route,0.650,0.000,0.095,0,0,2733385,"working copy: synthesis at high effort (logic 182685 um2 against 187876) with route hold margin 0.05; 1619 hold buffers, 458 of them from one end at +0.050"
r12_route_hold,dcbb249,8_route,0.828,0.000,0.050,0,0,2729813,route hold margin 0.02: 143 hold buffers at routing; sign-off (partial) setup +0.901 hold +0.038 power 51.69 mW; own scan shift simulation fails (clock gates' test enable tied low)
r12_final,dd56907,8_route,0.826,0.000,0.071,0,0,2721996,"clock gates take scan_en, test clock muxes beside their roots; router check 0; scan shift passes; 39007 instances; 52.3% utilization"
r13_12_timed,c65b2b3,signoff timing,0.167,0.000,0.051,,,779067,release 1.2's filled layout (commit 7a7e5d6) timed at 7.142 ns by signoff/fws_1_3.toml --only timing; every path class meets; worst the MBIST collar's fail register of bank 3
r13_spacing_12,e465ea3,8_route,,,,,0,,the route stage's trunk spacing round on release 1.2's routed database: net2620 routed again under doubled spacing on Metal4 and Metal5; no shortfall left
r13_first,e465ea3,8_route,0.450,0.000,0.029,0,0,781194,synthesis and layout at 7.142 ns; sign-off of the unfilled route +0.444 and +0.018; 39015 instances; 52.2% utilization; 1059 hold buffers; no trunk neighbour under 0.42 um
r13_full,10a6d46,signoff filled,0.444,0.000,0.018,0,0,781194,first full sign-off of the filled layout: drc open on the south-west Activ window alone (13.04%) and no recorded run; 29 checks passed; every own check passed (EM 67.9% grid and 88.1% pins); MBIST power run stopped on its workload's name
r13_mbist,af21cf2,signoff mbist power,,,,,,781194,MBIST power run of r13_full's layout with the workload's name fixed: 38.07 mW at 7.142 ns; IR 0.332%; own EM check 54.2% grid and 88.1% pins
r14_first,10a4d5b,8_route,0.424,0.000,0.088,0,0,,first 1.4 layout: revision pairs and 100 spare groups; tree builder's slew aim 0.12 ns; clock tree of 13 levels and 1706 buffers against 19 and 1731 with the builder's own aim; worst typical clock-pin slew estimated at 0.164 ns
r14_slew,4d64d70,signoff filled,,,,,,,clean clone of the r14_first flow with tree buffers one size up where loads see over 0.14 ns at slow and 23 repeaters at far loads; sign-off stopped after its power check (clocks and slack passed): 14.53 mW in the clk network
r14_sized,4d64d70,signoff filled,0.359,0.000,0.039,0,0,,4x leaves and every tree buffer sized down to the slew limit by net span (tree settings of 03ccbe1 without the spacing rule): --only power; clock 12.008 mW; flush 57.420 mW; port-register arrival 2.084 ns; spare check 88 cells beyond 200 um
r14_spaced,4d64d70,signoff filled,0.240,0.000,0.060,0,0,,r14_sized with doubled spacing on every clock net below the trunks: --only power; clock 11.761 mW; flush 57.354 mW; own clock check mean arrival 2.208 ns over 2.2
r14_topup,62092ee,7_2_spares,,,,,,,trial stage after the tree on a placement covered at 175 um (99 groups): 94 cells more than 190 um from a group; 13 groups added; 112 groups about 3.1% of the cells' area; not kept in the flow
r14_release,e3c9673,signoff filled,0.207,0.000,0.053,0,0,797855,clean clone; trunk near two VDD vias rerouted once; 104 spare groups; 2008 tree buffers; SIGNOFF FAIL on the goals clock_power_mw 12.47 and power_mw 57.80 (pending rows committed after the run started); drc open on the south-west Activ window; own checks fail on supply pin EM 117.8%; pclk trunk 1.88 um on Metal3; clk mean arrival 2.486 ns; 37 cells beyond a spare group
r14_cover,bd241fd,signoff filled,,,,,,,clean clone: spare cover with the free rows within 40 um of the logic and room for each group (99 groups) and a spare stage after the tree (6 more); tree buffers capped at 8x below the root with 47 repeaters; the tree builder made 1945 buffers with 2.56 to 2.71 ns of latency on this placement against 1.95 to 2.13 ns on the release's; routed setup +0.075 ns (flow) on reset recovery with the reset synchronizer's clock 0.76 ns late behind three trunk repeaters; sign-off's clock check failed 2 of 27 items (clock gates at 0.24 ns of clock slew at typical by the estimate: one repeater for loads on both sides of a bank row); stopped in drc to free the machine
r14_trials2,bd241fd,7_cts,,,,,,,tree trials on r14_cover's placement (estimate; mean arrival slow; typical clock-pin slew; clock mW): r14_cover's own 3.413 ns 0.242 ns 14.3; top three levels kept at 16x with one repeater per 150 um group of slow loads 3.065 ns 0.147 ns 14.7; the same with 400 um groups 3.062 ns 0.147 ns 14.5 (87 repeaters; hold buffers at the tree stage unchanged at 533); with no inner buffer sized down 2.967 ns 15.7; with single-load buffers kept 3.045 ns 15.0; builder skew bound 0.5 or 0.15 ns 3.064 and 3.087 ns; on the placement before the room rule the builder's default buffer distance gave 2.747 ns and 200 or 300 um 3.593 and 5.366 ns; the layout tool's own tree repair after the sizing judged by skew 3.283 ns 0.156 ns 15.7 mW with 394 hold buffers at the tree stage against 535
r14_lead,585944c,signoff filled,0.552,0.000,0.077,0,0,812093,"clean clone seeded with r14_cover's stages to the tree (same keys): top levels at 16x, grouped repeaters, reset synchronizer clocked 0.475 ns early (reset recovery at the tree stage 0.49 to 1.23 ns); SIGNOFF FAIL on the goal cell_area_um2 812093 (1911 hold buffers, 17703 um2, against 932) beside the pending clock_power_mw 12.83 and power_mw 58.47; drc open on the south-west Activ window; own checks: EM grid 84.3% pins 67.9%, spares pass (105 groups, 2.87%, worst reach 191.2 um), clocks fail on clk mean arrival 2.904 ns and the trunk rule (a repeater on the clk trunk, a 1.40 um Metal3 access piece of clknet_1_0_0_clk, a 1.02 um one of tck's leaf)"
r14_hold,4ee30fb,signoff filled,0.539,0.000,0.064,0,0,812196,"clean clone seeded like r14_lead: hold padded to 0.02 ns at the tree stage and 0.035 ns at global routing; hold buffers 527 985 and 380 at the three stages against 529 961 and 358 (1939 in all); SIGNOFF FAIL on the goal cell_area_um2 812196 beside the pending clock_power_mw 12.83 and power_mw 58.41; drc open on the south-west Activ window (13.06%); own checks: EM grid 72.6% pins 68.0% (MBIST 70.6% and 68.0%), spares pass (105 groups, 2.87%, worst reach 191.2 um), clocks fail on clk mean arrival 2.910 ns and the trunk rule (a repeater on the clk trunk, a 1.40 um Metal3 access piece, a 1.04 um tck leaf piece); MBIST run 36.76 mW; revision test pass with the fill within 3 um of the new ties taken out (test of b6ec5bb)"
r14_trials3,f0e471a,7_cts,0.068,0.000,0.043,,,,tree trials on r14_hold's placement (estimate; mean arrival slow; typical clock-pin slew; clock mW; hold buffers at the tree stage): no repeater on the trunk nets (their own rule) 2.967 ns 0.146 ns 14.7 mW 518 against 3.064 ns 0.147 ns 14.7 mW 529 without; the same with tree levels counted through clock gates so that the 16x buffers behind gates are capped at 8x: 3.178 ns 15.5 mW 289 repeaters and 920 hold buffers: the gated 16x buffers are needed for their loads
r14_scanorder,b87fc4d,7_cts,,,,,,,scan order trials on r14_hold's placement at the tree stage (hops between leaf nets; hops rising over 0.1 ns in clock arrival at slow; wire between chained registers; hold buffers put in at the tree stage): stitched 3919 595 153068 um 523; registers of a leaf together over the whole chain 1559 (rises and wire not counted) 390; runs of 8 16 and 32 sorted by arrival 3474 477 247603 um 433 / 2980 320 282933 um 372 / 2640 193 323821 um 286; nearest of the next 32 at 500 um a ns 3429 316 153877 um 393; nearest of the next 32 at 2000 um a ns 3270 225 170069 um 374; nearest of the next 64 at 2000 um a ns (taken) 3218 179 171070 um 346
r14_scan,b87fc4d,signoff filled,0.624,0.000,0.064,0,0,812073,clean clone seeded with r14_hold's stages to the placement (same keys); scan chains walked anew along the tree; no repeater on trunk nets; test clock muxes at 2x; hold buffers 1680 (312 on scan inputs alone against 840); SIGNOFF FAIL on clocks (clock slew 157.97 ps at typical on six spare clock pins of the top-up groups on 1x leaves) and on the goal cell_area_um2 812073 beside the pending clock_power_mw 12.88 and power_mw 58.53; drc open on the south-west Activ window; sign-off mean clk arrival at slow 2.652 ns against 2.737; own checks not run (stopped after the verdict)
r14_margins,b87fc4d,8_route,,,,,,,hold margin trials from r14_scan's tree stage (hold buffers put in at the tree stage / global routing / routed stage; routed hold by the flow; cell area from the cells' outlines in the routed DEF): margins 0.02 0.035 0.035 346 977 339 +0.094 781264; the same with a setup margin of -0.3 ns at global routing identical; 0.02 none 0.035 346 99 1152 +0.093 780553; 0.02 0.0 0.03 346 959 293 +0.031 779004; 0.02 none 0.03 346 99 1071 +0.084 779795; 0.0 0.0 0.03 107 1230 465 +0.034 777841; 0.02 0.0 0.03 with the spare leaves at 4x (taken) 346 953 395 +0.092 775413
r14_treetop,ec1a0e0,7_cts,,,,,,,upper clk tree drawn from the sinks' places on r14_hold's placement (TREE_TAPS=24 TREE_TRUNK_STEP=600 TREE_EARLY_SPAN=300; estimate: mean arrival at slow at the tree stage and after the clock repair; hold buffers at the tree stage; clock mW): builder alone with the scan order 2.605 2.969 346 14.9; drawn with halves by k-means and no early gates (first form of the script) 2.077 2.862 672 17.1; drawn as committed 2.423 3.119 1323 16.9; the page table's gates each clock 46 registers up to 1073 um from their centre; not taken
r14_base,ec1a0e0,signoff filled,0.644,0.000,0.062,0,0,806200,"clean clone seeded with r14_scan's stages to the placement (same keys; tree stage equal to r14_scan's): hold margins none at global routing and 0.03 ns at the routed stage; spare leaves at 4x; hold buffers 1689; SIGNOFF OPEN (27 passed; drc open on the south-west Activ window; goals open on the pending clock_power_mw 12.90 and power_mw 58.61; cell area met); own checks: EM grid 88.9% (Metal1 VDD rail at (175.6, 1175.6)) pins 68.9% (MBIST 72.8% and 68.9%), clocks fail on the mean clk arrival 2.811 ns and three trunk pieces at the default width (1.40 um at clkbuf_1_0_0_clk's output, 1.05 um at the pclk leaf's output, 1.48 um at the tck mux's input), spares fail on one load buffer of global routing at 205.1 um; MBIST run 36.79 mW; revision test pass; flow's routed setup +0.486 ns against the sign-off's +0.644 (the flow's worst an input port to a clock gate at +0.49, +0.848 with the slow corner alone)"
r14_accesstrial,6406b44,8_route,0.485,0.000,0.092,,0,,route stage of r14_base with the access and reach step: pieces 3 then 3 3 3 3 2 1 1 and none after eight moves' rounds (new short-lived pieces on moved cells' other nets); the spare cell in reach after the first round; routed setup and hold unchanged
r14_access,6406b44,signoff filled,0.645,0.000,0.062,0,0,806200,"clean clone seeded with r14_base's stages to global routing (same keys): route stage moved five cells (three trunk pieces and one buffer out of spare reach cured); SIGNOFF OPEN (27 passed; drc open on the south-west Activ window 13.04%; goals open on the pending clock_power_mw 12.90 and power_mw 58.62; cell area 806200 met); own checks all pass but the one fault of the clock check on the pending mean clk arrival 2.816 ns: EM grid 88.9% pins 68.9% (MBIST 72.8% and 68.9%), spares 106 groups 2.92% worst reach 192.8 um, trunks on rule in every run, spacing 0.420 um; MBIST run 36.79 mW; revision test pass (24 fill shapes out, ID 0x46575303, IDCODE 0x3F5A5001); handoff built with the spare map of 1696 cells; fill estimate leaves +0.600 ns setup and +0.052 ns hold; flow's routed setup +0.485 against +0.645 (stage report), +0.636 one mode a session (make route-timing)"
r30_first,1a8f262,signoff partial,0.1715,0.000,0.0465,0,,812070,repaired RTL (four port repairs) from an empty build folder; synthesis 29721 cells (9822 um2 over the previous RTL's draw); route stage read +0.148 ns at a spine read path (1x buffer on a 0.16 pF wire) with no setup margin; sign-off stopped after lvs: crossings failed on the new core reset path into the TAP's READY synchronizer (then listed); slack +0.1715 setup +0.0465 hold; cell area from the size check
r30_margin,19b0e50,signoff filled,0.3535,0.000,0.0813,0,0,813836,"r30_first's stages to global routing; route setup margin 0.20 ns (route stage +0.346); SIGNOFF FAIL on goals alone (cell area 813836 over 810000; power 58.86 and clock power 12.61 pending); drc open on the Activ window; 28 passed; mutants 48 of 50 (survivor 18 new); own checks: EM fails on two pin rows at inverter _43908_ (103.3%; grid 81.3%, pins 72.4% else), clocks fail only on the mean arrival 2.423 ns, spares 108 groups 2.95% reach 186.1 um, trunks on rule spacing 0.420, taps, scan, four-state pass; MBIST 37.11 mW EM 81.1%/72.4% pass; route-timing +0.353; fill estimate +0.271 setup +0.078 hold; flow of fb46c69 rebuilds stages 6_1_spares to 8_route to the same DEF"
r30_tries,464bab2,8_1_global,-1.072,-5.433,0.087,,,,"best of eight synthesis draws (28894 cells, 2515743 um2, estimated 1.50 ns late): spare cover left 37 cells out of reach (crowded place chosen every round) and the tree stage stopped on a held macro clock buffer (ODB-0370), both mended; global routing missed by 1.072 ns after 23638 um2 of repair (design area 2759445); not routed"
r30_recover,86731d6,8_route,0.346,0.000,0.089,,,,r30_margin's stages to global routing (the trial's copy kept the one-draw synthesis script); route setup margin 0.15 with area recovery: design area 2756741 against 2756765 (no gain); not taken
r30_hold,19b0e50,8_route,0.346,0.000,0.088,,,,r30_margin's stages to global routing; routed hold margin 0.015 (set in the trial's copy of flow/route.tcl) in place of 0.03: design area 2756126 (639 um2 less; 3836 needed); not taken
r31_seed1,06bd634,8_route,0.103,0.000,0.046,,,,"clean clone with the synthesis draw of seed 1 (29551 cells, 2520540 um2, estimated 0.60 ns late; set in the trial copy of the synthesis script): global routing +0.103 ns setup and design area 2753258 against 2755000 for the seed-0 draw (1742 um2 less, still about 330 um2 over the cell area target before the routed repair); route stage stopped: a clock trunk stayed beside a supply shape after three spacing rounds; not taken"
r31_clean,06bd634,signoff filled,0.3535,0.000,0.0813,0,0,813836,"clean clone of commit 06bd634 (flow of fb46c69) from an empty build folder and HOME (109 minutes): the same figures as r30_margin to the last digit (runs/signoff.csv unchanged); SIGNOFF OPEN (28 passed; drc open on the Activ window 12.725%; goals open on the pending cell area 813836 and power 58.86 and clock power 12.61); own checks as r30_margin (EM fails on two pin rows at _43908_ 103.3%; clocks fail only on the mean arrival 2.423 ns); MBIST 37.106 mW EM 81.1% pass; route-timing +0.353 func and mbist +2.166 shift; revision test pass (38 fill shapes out, LVS pass, ID 0x46575303, IDCODE 0x3F5A5001); handoff 33 views with the spare map of 1728 cells"
r34_first,340f3a9,8_1_global,-0.402,-0.905,0.070,,,,"clean clone of commit 340f3a9 (oldest-first unit offer) from an empty build folder: synthesis 29752 cells (2524093.6 um2, estimated 1.64 ns late with ideal clocks); stopped at the gate of global routing: an ingress data bit behind a 1x inverter on 0.40 pF and 2.5 ns of slew after the antenna repair's incremental route; not routed"
r34_rebuffer,340f3a9,8_1_global,-0.423,,0.070,,,,"r34_first's clone with a second buffering repair after the first incremental route (trial copy of flow/global_route.tcl): a read mux net on 0.41 pF behind a 1x buffer after the next reroute; not taken"
r34_sizing,5112a9b,8_route,0.467,0.000,0.042,0,,807417,"clean clone of commit 5112a9b (sizing alone after the antenna repair; global routing +0.342 ns, hold +0.070 ns, 16 cells resized): route stage +0.467 ns; cell area 807417 um2 in the final database; sign-off stopped after routing: frozen failed on the clk pin's bar (22.16 um against 10.41) since a spare group took the root buffer's sites and the root was legalized three rows in"
r34_roots,d9d992e,8_1_global,0.471,0.000,0.081,,,,"project build folder: spare groups kept off the edge rows in front of the clock pins; clk root in the edge row, pin bar 10.41 um; the tree stage's guard first stopped on a root legalized 4 um along its own row, and now compares the row alone"
r34_clean,d9d992e,signoff filled,0.2167,0.000,0.0858,0,0,812853,"clean clone of commit d9d992e from an empty build folder and HOME (109 minutes): SIGNOFF OPEN (28 passed; drc open on the Activ window 13.11%; goals open on the pending cell area 812853, power 58.99 and clock power 12.64); own checks: clocks fail only on the mean arrival 3.126 ns, spares fail on the area 3.01% (110 groups, reach 186.2 um), EM pass (grid 81.0%, pins 79.8%), taps, trunk spacing 0.480, scan, four-state pass; MBIST 37.157 mW EM 55.6% pass; route stage and route-timing +0.208; fill estimate +0.184 setup +0.084 hold; revision test pass (39 fill shapes out, LVS pass); handoff 33 views, spare map 1760 cells"
spare_move,2525cf7,8_route,0.297,0.000,0.085,,0,814399,"project build folder from the stages of the clean clone of commit d9d992e, with SPARE_MOVE=50: the spare top-up moved 20 cells into reach (farthest from 227.1 um) and added 1 group for 3 clock drivers in place of 8; spare check on the routed database PASS, 103 groups, 22239.1 um2, 2.81% of the logic, worst reach 188.0 um; global routing +0.379 ns, hold +0.076 ns, 623 repair buffers and 370 hold buffers against 576 and 349; route stage +0.297 ns, hold buffers 1103 against 997; cells 814399 um2 against 812853 (spares -1511, repairs and hold +3057); not taken, the setting stays 0; with SPARE_MOVE=0 the stages from the top-up to routing reproduce the layout of commit d9d992e"
gate_split,1001824,8_1_global,0.006,0.000,0.088,,,814874,"probe of the tree depth, stopped at global routing: per-field clock gates set in the trial's copy of the RTL (page table: LPA, tag and avoid registers of each bank behind gates of their own, 36 in place of 12; channel engine: each die record's identifier and its mask and tags behind two gates, 24 in place of 12); locked bench, coverage and mutants pass and the unit tests pass; synthesis 29938 cells (29752 before); at the tree stage latency 1.877 to 2.114 ns against 2.395 to 2.555, largest register source latency 2.74 ns against 3.47 in the skew report, 1707 tree buffers against 1730; but the LPA registers of one bank still span 192 to 1745 um, since the placement groups the LPA registers by bit position across the 12 banks (bit 0 of every bank within 24 um in x on the placement of commit d9d992e), and on that placement gates from synthesis sit up to 1148 um from the centre of their eight registers; global routing +0.006 ns on the core reset's recovery, hold buffers 1036 at the tree stage and global routing against 785, cells 814874 um2 against 811423 at the same stage of the clean clone of commit d9d992e; not taken, no layout routed"
gate_copies,5943fe6,8_1_global,0.155,0.000,0.082,,,811920,"stages to placement of the clean clone of commit d9d992e; tree stage with GATE_SPREAD=600 GATE_PART=300: 33 gates (the page table's 12, the engines' 12 record gates, 9 from synthesis) took 94 copies, every gate and copy at the register nearest its part's centre; tree stage latency 1.932 to 2.113 ns against 2.395 to 2.555, 1702 tree buffers against 1730; estimate at global routing (make clock-estimate): mean arrival at slow 2.652 ns against 3.185, clock power at typical 16.19 mW against 14.93 (8x buffers above the gates 218 against 142, clock gates 2.27 against 2.12 mW); hold buffers 1054 against 785 by global routing; cells 811920 um2 against 811423 at that stage; not taken, the setting stays 0; with GATE_SPREAD=0 the stages from the tree to global routing reproduce the layout of commit d9d992e"
