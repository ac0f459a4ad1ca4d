run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
part_pdn_1,part,pdn,,,,,,,061f5d9,stand-in netlist; 2.2 um core Metal5 stripes gave PDN-0179; 1.2 um between rails and edge pairs build; 704 of 704 SRAM bands reached
floorplan_check_1,part,place,,,,,,,689f5f4,stand-in netlists; check passes on partition and top and fails on a turned bank and on a mixed chain
part_place_1,part,place,0.510,0.000,-0.56,,,1200345,185a0fc,ideal clocks; 62191 synthesized cells; die 3094 x 832 um at 52.00%; 8 chains; early sign-off PARTIAL with 4 passed
top_place_1,top,place,-0.607,-17.823,-0.28,,,239245,185a0fc,ideal clocks; strip 12.21:1 from the wide partition; ptp -1.301 ns; worst paths time bus and reset to u_part3; aspect check fails
part_place_2,part,place,0.335,0.000,-0.47,,,1105042,d2958ee,next synthesis with 49552 cells; die 2851 x 832 um at 52.00%; checks pass
top_place_2,top,place,-0.348,-0.573,-0.26,,,226412,2f885ce,soft channel blockages let repair put repeaters there; ptp -0.833 ns; reset bound to u_part3 -2.00 ns; aspect 11.27:1 fails
synth_candidates_4,part,synth,-0.964,,,,,1072046,90faa5c,CANDIDATES 4; 43482 cells 9552 registers; ideal clocks before repair
part_outline_1,part,place,0.301,0.000,-0.58,,,1099033,43ec7ed,core height solved from the strip; die 1812 x 1304 um at 51.99%; top strip 7541 x 1508 um at 5.00:1
part_route_1,part,route,0.323,0.000,0.04,1,0,1145443,b9e9dff,extracted; clk_core insertion 1.553-1.739 ns and spread 0.186 ns; 291 hold buffers (0.33%); overflow 1 track over the adjusted capacity; 0 antenna
top_place_3,top,place,0.293,0.000,-0.27,,,202587,bf48baa,5.00:1 strip on routed partition views; ptp +2.008 ns; rst_core_n to u_part3 +4.18 ns; recovery +0.51 ns; ideal clocks
equiv_placed_1,part,place,,,,,,,07a9e31,placed netlist proved equal to the RTL with scan_en at 0 in 4.9 s (target 5.8 s); tied SCE copy not equal in 20 s; exchanged nor2b inputs no answer at 424 s of 480 (fails)
part_signoff_1,part,route,0.276,0.000,0.013,3,0,1142421,43f1375,sign-off layout and timing checks 8 of 8 pass after port buffers and a strong scan_mode buffer; insertion 1.479-1.683 ns spread 0.204 ns
top_place_4,top,place,0.020,0.000,-0.25,,,202634,87cf077,views of the signed-off partition; core reset leaves split by band; recovery +0.80 ns; ptp +2.296 ns; ideal clocks
scan_shift_1,part,route,,,,,,,ceb0a97,routed partition netlist of an earlier synthesis (10405 flops); 8 chains (7 x 1461 and 178) traced equal to the stitch report; 4399 shifts at 20 MHz pass in 4 s; cut link and low SCE and moved flop fail
scan_shift_1,top,place,,,,,,,ceb0a97,placed top netlist as the final one is not built; 9 chains (6077 or 6078 and 908 and 133) traced equal to the reports; 18250 shifts pass in 14 s
xprop_1,top,rtl,,,,,,,ceb0a97,unknown start and 160 ns reset; no control output unknown in 2000 core cycles from cycle 270; qm_desc_ready rises in cycle 260; copy without the qm_grant_data reset fails
xprop_1,top,place,,,,,,,ceb0a97,placed top with routed partitions; pass in 4 s; netlist with the gate_enable flop unreset fails on mac_gate where the RTL copy passed
own_checks_1,part,route,,,,,,1142421,79f15d3,own checks on the routed partition: clock slew 0.271 ns (register pins 0.167 ns at slow); insertion 1.760 ns skew 0.248 ns; hold buffers 0.53%; clock layers fail (23 nets on Metal2/Metal3 and 5 narrow); top and flat checks cannot run before the top is routed
ci_landing_1,part,place,0.632,0.000,-0.50,,,990047,559b251,clean checkout; CANDIDATES 4; 43482 synthesized cells; die 1737 x 1244 um at 52.00%; all landing checks pass in 22.6 min; mutants open
part_route_2,part,route,0.262,0.000,0.027,1,0,1152587,5f6bf05,sign-off 8 of 8 checks; clock trunks kept to Metal4-Metal5 by hook (23 nets off to 1); tree bound 0.12 ns with the rule on leaves; spread 0.239 ns; 5 nets with narrow jogs
part_next_1,part,route,0.357,0.000,0.08,4,0,1039658,5f6bf05,43482 cells (CANDIDATES 4); die 1737 x 1244 um at 52.00%; flow extraction; spread 0.207 ns insertion 1.864 ns; clock wiring 11 off and 14 narrow; sign-off not run
top_place_5,top,place,0.523,0.000,-0.27,,,201914,2ca0281,lines both ways from the driver; recovery +0.95 ns; on the 43.5k partition clk_core +0.596 ns and recovery +0.08 ns at 7239 x 1448 um (5.00:1)
clock_wiring_1,part,route,0.361,0.000,0.065,4,0,1039658,99d6781,same global routes as part_next_1; faulty clock pieces obstructed and rerouted; clock wiring 0 off and 0 narrow (from 11 and 14); spread 0.213 ns insertion 1.869 ns; with cut resistance 0.290 ns and +0.027 ns hold (old stage -0.061 ns); sign-off not run
part_signoff_2,part,route,0.276,0.000,-0.036,,,,e075c23,whole sign-off on the CANDIDATES 4 partition; hold misses at 11 scan links behind gated clocks (via resistance a tenth of the LEF's in the flow's extraction); done_len unread; credit unit registers unmatched by name
part_signoff_3,part,route,0.367,0.000,0.110,,0,1052200,d8095d8,cut resistance from the LEF and repair on extracted routes; 23 checks pass with DRC 3 of 3 and LVS 12 of 12; IR 0.02 %; power 38.8 mW; bench checks failed on a testbench being edited
mutants_2,part,rtl,,,,,,,b012b47,27 of 30 and 15 of 20 caught (from 20 and 13); top 25 of 30 and 12 of 20 (from 22 and 10) stays below the bars; stress run added; coverage 99.1/97.5 % part and 99.1/97.7 % top
top_route_1,top,global_route,0.019,0.000,,23904,,,611c9a7,committed floorplan overflows round the counter memory (32 um gap under it; 915 nets); 142 um gap and no adjustments give 0; partition LEF obstruction 0.5 um over its north pins leaves 577 pins without access
top_route_2,top,route,-0.394,-4.389,0.086,0,0,,88bb892,first routed top on the scratch floorplan and view; sign-off setup missed at the counter memory input behind 1.73 ns of hold cells; slew on tie and scan enable nets; names broke SPEF and netlist
top_route_3,top,route,0.212,0.000,0.119,0,0,229643,3d193c0,sign-off timing and layout 15 of 15 on the scratch floorplan and view; skew 0.087 ns; IR 0.063%; own checks pass but clock wiring (one fork 261 um on Metal3); decks not run
so_part5,part,signoff,0.370,0.000,0.110,,0,1051470,439ae4a,whole sign-off run SIGNOFF PASS (28 checks) with the record; DRC and LVS clean; IR 0.02 %; 38.8 mW; mutants 27 of 30 and 15 of 20
so_top1,top,signoff,0.212,0.000,0.119,,75,229640,43d7851,whole sign-off run 25 checks pass with DRC and LVS clean; 75 router checker markers at the partitions' north edges; mutants 25 of 30 and 12 of 20; crossings rtl and equiv passed after fbc8dc4
own_checks_2,top,signoff,0.209,,0.092,,,,f78bbe9,flat timing and clock trees within budget (flat 4.142 ns and 0.287 ns); hold buffers 2.22 and 5.33 %; top clock wiring 2 of 272 nets fail; scan shift and four-state pass on both routed netlists
mutants_3,top,rtl,,,,,,,840b26c,top 26 of 30 and 14 of 20 caught (from 26 and 13) with the sweep age case of the workload run; partition stays at 27 of 30 and 15 of 20; coverage 99.1/97.7 % top and 99.1/97.5 % part
so_part8,part,signoff,0.168,0.000,0.116,,0,1037080,052f53e,clean make signoff; SIGNOFF PASS (28 checks) with the same figures as so_part7; clk_core pin inside the die; own skew check 0.258 ns over 0.25 ns; hold-buffer check failed on 4 rebuffer delay cells
so_top2,top,signoff,0.259,0.000,0.107,0,0,231160,052f53e,clean make signoff from committed scripts; 28 checks pass; router checker markers 862 to 0; routing failed only on its stale pending row; mutants 26 of 30 and 13 of 20; own clock wiring 0 of 253 nets fail; DRC 5817 s
part_skew_1,part,route,0.26,0.000,0.12,,0,,a64ce7a,scratch build; clock tree of 8x and 16x buffers only; own skew 0.258 to 0.204 ns and insertion 1.861 to 1.922 ns; routed clock-tree repair tried on the old tree and undone by the router (0.240 to 0.279 ns)
so_part9,part,signoff,0.062,0.000,0.104,,0,1062400,a64ce7a,whole sign-off run SIGNOFF PASS (28 checks) on the tree of 8x and 16x buffers; power 44.5 mW (from 38.2); DRC and LVS clean; mutants 27 of 30 and 15 of 20
own_checks_3,top,signoff,0.005,,0.106,,,,673ff01,every own check passes on so_part9 and the top of so_top3: partition skew 0.204 ns insertion 1.922 ns; top 0.186 and 2.448; flat 0.326 and 4.269; slew 0.253 and 0.219 ns; hold buffers 1.92 and 7.02 %; clock wiring 683 and 267 nets clean; flat setup +0.005 ns at slow; scan shift and four-state pass
top_slew_1,top,route,0.28,0.000,0.11,0,0,231311,b09362f,scratch rebuild of the top's repair stage with signal slew held at 90% of 1.2 ns; sign-off --only electrical 19 of 19 (2 pins over in so_top3); own checks pass; flat setup +0.005 ns; whole sign-off not run
so_top3,top,signoff,,,,0,0,231307,673ff01,whole sign-off run on the partition of so_part9 stopped for landing with DRC and LVS still running; 26 checks pass with mutants 26 of 30 and 14 of 20; electrical fails on 2 pins at 1.23 ns slew (limit 1.2); no figures recorded
part_outline_2,top,route,0.142,0.000,0.127,0,0,,288bbe6,north band from one setting in both floorplans; partition 1808.64 x 1194.48 um (2.160 mm2) and strip 7541.28 x 1508.22 um (11.37 mm2); done registers placed in the south band (467 tracks of overflow in the middle channel to 0); sign-off --only slack and electrical on both levels
part_timing_1,part,route,0.267,0.000,0.112,0,0,,ec723f0,26 of the 29 worst partition setup paths ended at SRAM data inputs behind 2 or 3 hold delay cells; flow SRAM hold margin 0.20 to 0.05 ns; partition sign-off setup +0.062 to +0.267 ns; flat +0.005 to +0.122 ns
part_clock_power_1,part,route,0.270,,0.082,0,0,,6a87972,four routed clock-tree variants; 4x 8x and 16x buffers with 4x leaves: clock power 18.6 to 14.4 mW (flow estimate at slow); own insertion 1.831 ns and skew 0.235 ns
part_views_1,top,signoff,0.122,,0.111,,,,d9e871c,partition views from each corner's scaled extraction; clock-tree path +47 ps slow and -21 ps fast against nominal; top sign-off slack unchanged (worst paths inside the top)
mutants_4,top,rtl,,,,,,,9f46ff5,list start case of the gates run catches top mutant 100; top 26 of 30 and 15 of 20 (from 14); partition 27 and 15; bench 67 s top and 62 s partition
ci_landing_2,both,ci,,,,,,,f920d7d,landing checks in two lanes pass on a clean clone in 2632 s on 8 cores of a loaded machine; the top's function run is the longest step (2628 s)
so_part10,part,signoff,0.267,0.000,0.112,0,0,1041538,288bbe6,closing make signoff from an empty build folder; SIGNOFF PASS (29 checks) with the die-area goal (2160384 um2); 40.1 mW; DRC and LVS clean; mutants 27 of 30 and 15 of 20
own_checks_4,top,signoff,0.125,,0.062,,,,288bbe6,every own check passes on the closing build: partition skew 0.235 insertion 1.831 ns; top 0.141 and 2.185; flat 0.444 and 4.048; clock slew 0.339 and 0.242 ns; hold buffers 1.60 and 4.91 %; clock wiring 570 and 251 nets clean; scan shift and four-state pass
so_top4,top,signoff,0.142,0.000,0.127,0,3,,4015fa3,whole top sign-off on the closing build of 288bbe6; 27 checks passed with IR 0.06 and 0.04 %; DRC rule M4.d 3 markers on the abstract partitions (tool row); extra deck 4 unfinished at machine shutdown so no verdict or figures
so_part11,part,signoff,0.267,0.000,0.112,0,0,1041538,fd5ad7b,closing make signoff from an empty build folder; SIGNOFF PASS (29 checks) with the die-area goal (2160384 um2); 40.1 mW; DRC 2153 s and LVS clean; mutants 27 of 30 and 15 of 20; figures equal to so_part10
so_top5,top,signoff,0.142,0.000,0.127,0,0,225970,fd5ad7b,closing make signoff from an empty build folder; SIGNOFF PASS (30 checks) with the die-area goal (11374000 um2); DRC with extra decks clean in 2991 s (partitions as black boxes with their own report); IR 0.062 and 0.036 %; 178.5 mW; mutants 26 of 30 and 15 of 20; worst signal slew 1.177 ns
ci_landing_3,both,ci,,,,,,,fd5ad7b,landing checks pass on a clean clone with an empty HOME in 2313 s on 6 cores beside the closing sign-off; flow lane 202 s then partition function checks 1589 s; the top's function checks (2313 s) are the longest step
release_top_1,top,signoff,0.142,0.000,0.127,0,0,225970,fd5ad7b,signoff run --release beside so_top5; failed only its record check against the so_top2 figures still in runs/signoff.csv
release_2,both,signoff,0.142,0.000,0.112,0,0,,ad61e51,signoff run --release on the closing build of fd5ad7b; SIGNOFF PASS shp_part (30 checks) and shp_top (31 checks); make handoff then stopped on GDS files merged again with new dates
so_part12,part,signoff,0.267,0.000,0.112,0,0,1041538,76850c9,closing make signoff 3 from an empty build folder; SIGNOFF PASS (29 checks) with the die-area goal; routed DEF equal to closing run 2; figures equal to so_part11
so_top6,top,signoff,0.142,0.000,0.127,0,0,225970,76850c9,closing make signoff 3; SIGNOFF PASS (30 checks) with the die-area goal; DRC with extra decks clean in 3358 s; figures equal to so_top5
own_checks_6,both,signoff,0.125,,0.062,,,,76850c9,every own check, scan shift and four-state simulation pass on the build of closing run 3; log equal to own_checks_5
release_3,both,signoff,0.142,0.000,0.112,0,0,,76850c9,release 1.0: signoff run --release on the build of closing run 3; SIGNOFF PASS shp_part (30 checks) and shp_top (31 checks)
ci_landing_4,both,ci,,,,,,,73f6436,landing checks pass on a clean clone with an empty HOME in 1134 s on all 15 cores of an otherwise idle machine, within the 20-minute aim; the top's function checks are the longest step
top_buses_1,top,report,,,,,,,24c2076,bus and clock distances on the routed top of closing run 3: longest register hops 3.29 mm (time bus to u_part0), 3.13 mm (done) and 2.82 mm (grant); clock path 6.72 to 6.77 mm through 10 cells
mutants_5_gate,part,rtl,,,,,,,5af858c,gates run holds a late class 5 and class 6 frame on ports 4 and 5 to the next window and catches partition mutants 6 and 95; top 18 and 26 shown unobservable; gates run 247 to 277 us; scores expected but not measured
mutants_5_ring,part,rtl,,,,,,,72b1dce,window run checks busy_until after a done against the 32 ns phase of time_ns and catches partition mutant 5; partition 7 and 110 and top 25 and 109 change no port or register against the manual; mutant check not rerun; window run 104 to 129 us
model_enable_1,both,bench,,,,,,,24c132f,run enable fails on the release 1.0 model (port 7 gates closed before its base time while the model opened them) and every run passes on the RTL with the new model; mutant 99 of the top caught, 96 and 102 of the partition have no effect at the ports
mutants_5,both,rtl,,,,,,,5392371,release 1.0.1 survivors: partition 29 of 30 and 16 of 20 (from 27 and 15), top 26 of 30 and 17 of 20 (from 26 and 15); 5 of 17 survivors caught by new cases in window, gates, idle and enable, 12 shown unobservable against the manual
ci_landing_5,both,ci,,,,,,,6cee61c,landing checks with the enable run pass on a clean clone in 1228 s with an 8 and 7 core split (5392371) and in 1175 s with 9 and 6 (6cee61c) on 15 idle cores
so_part13,part,signoff,0.267,0.000,0.112,0,0,1041538,2d05aba,release 1.0.1 closing make signoff from an empty build folder; SIGNOFF PASS (29 checks); routed DEF and GDS equal to closing run 3 and figures equal to so_part12; mutants 29 of 30 and 16 of 20; runs enable and reset_ring_ptp pass on the RTL and both netlists
so_top7,top,signoff,0.142,0.000,0.127,0,0,225970,2d05aba,release 1.0.1 closing make signoff; SIGNOFF PASS (30 checks) with the extra DRC decks (3703 s); routed DEF and GDS equal to closing run 3 and figures equal to so_top6; mutants 26 of 30 and 17 of 20
own_checks_7,both,signoff,0.125,,0.062,,,,2d05aba,every own check, scan shift and four-state simulation pass on the build of closing run 4; log equal to own_checks_6
release_4,both,signoff,0.142,0.000,0.112,0,0,,2d05aba,release 1.0.1: signoff run --release on the build of closing run 4; SIGNOFF PASS shp_part (30 checks) and shp_top (31 checks); make handoff then wrote 32 views with the digests of release 1.0
ci_landing_6,both,ci,,,,,,,d187d91,landing checks on a clean clone of the release records pass in 1341 s on 15 idle cores with the code of 6cee61c; every step 12 to 23% slower than ci_landing_5, over the 20-minute aim
width_audit_1,both,rtl,,,,,,,0888d68,every arithmetic width of both levels derived from the manual's extremes (107 rows); need_done wraps above 262143 ns (A1); credit accrual floor and elapsed wrap and the bucket's 16368-octet limit follow the manual and stay as rules of use
window_longest_1,both,bench,,,,,,,0888d68,new window cases in eco/tb.patch fail on the release 1.0.1 RTL (grants of ports 0 and 1 about 122 us past the close) and pass on the patched RTL; the model's grant judge now counts the frames ahead
eco_part_3,part,route,,,0.090,0,0,,535d41a,ECO route repair at the release's 0.10 ns hold margin padded 1106 paths that the ECO had not touched; the ECO's route stage repairs hold to 0.05 ns
eco_part_4,part,route,0.058,,0.111,0,0,,535d41a,ECO with cells held only around legalization: 30 held cells and one clock buffer moved by repair; every release cell now locked and dont_touch through each repair
eco_part_5,part,route,-0.109,-0.213,0.111,0,0,,535d41a,repair margins 0.4 ns at placement and 0.25 ns on extracted routes; sign-off reads the new paths 0.36 ns below the repair's own extraction
eco_part_6,part,signoff,0.127,0.000,0.111,0,0,1056932,535d41a,route repair margin 0.5 ns; every layout check of shp_part-eco passes including frozen (2091 added 428 removed 0 moved) drc and lvs
ci_landing_7,both,ci,,,,,,,4c27011,landing checks of release 1.1 pass on a clean clone in 1228 s on 15 cores beside closing run 5 (12 sign-off threads) and at e9f0d25 in 1624 s beside closing run 6 and both release runs; function checks on the patched copy
so_part14,part,signoff,0.127,0.000,0.111,0,0,1056932,4c27011,closing run 5: SIGNOFF PASS shp_part-eco (30 checks); ECO layout equal to eco_part_6; make handoff then failed on the copied top database's time
so_top8,top,signoff,0.142,0.000,0.128,0,0,225971,4c27011,closing run 5: SIGNOFF PASS shp_top-eco (31 checks) with the extra DRC decks; release runs passed on both levels of this build
mutants_6,both,rtl,,,,,,,6cad032,release 1.1 draws the same mutants as release 1.0.1 at both levels; partition 29 of 30 and 16 of 20 and top 26 of 30 and 17 of 20 with the same survivors and reasons
so_part15,part,signoff,0.127,0.000,0.111,0,0,1056932,6cad032,release 1.1 closing make signoff from an empty build folder (closing run 6); release 1.0.1 rebuilt with the digests of closing run 4; SIGNOFF PASS shp_part-eco (30 checks) with frozen table and 15 ECO goals; figures equal to so_part14
so_top9,top,signoff,0.142,0.000,0.128,0,0,225971,6cad032,release 1.1 closing make signoff; SIGNOFF PASS shp_top-eco (31 checks) with the extra DRC decks (3457 s) and frozen top netlist; figures equal to so_top8
own_checks_9,both,signoff,0.116,,0.061,,,,6cad032,every own check scan shift four-state simulation and the new cases on the release 1.0.1 RTL pass on the ECO's layouts of closing run 6
release_6,both,signoff,0.127,0.000,0.111,0,0,,6cad032,release 1.1: signoff run --release on both ECO configurations of closing run 6; SIGNOFF PASS shp_part-eco (31 checks) and shp_top-eco (32 checks); make handoff wrote 32 views naming the ECO
scan_enable_1,both,route,0.286,,0.068,,,,f54c2a1,scan-enable tree built by region on the RTL of release 1.1 at 6 threads; worst signal slew 1.107 ns partition and 1.041 ns top off the tree; top global route 13 tracks over its gate in one build
area_r12_1,part,floorplan,,,,,,1033473,24b36be,release 1.2 RTL after the area pass: 51240 cells 10225 registers; scan cell area in the area column; die 2371573 um2 from 1889.76 x 1254.96 um at 52% misses the goal of 2180000 um2; before the pass 2454295 um2
integration_r12_1,both,rtl,,,,,,,6a4446e,release 1.2 units model and testbench joined; 12 of 12 runs pass after four testbench and model fixes; bench and coverage pass at both levels
cases_released_1,both,rtl,,,,,,,021289f,make cases-released: all 23 new cases fail on the RTL of release 1.1 (6cad032 with its patch)
mutants_7,both,rtl,,,,,,,83617d7,release 1.2 RTL new draw: partition 26/30 and 15/20 pass; top 24/30 (25/30 with the case of 83617d7) and 14/20 fails the first bar; five survivors found unreachable by a fair case
ci_landing_8,both,place,,,,,,,74fde96,clean clone .ci/run alone on 15 idle cores: every landing check passed in 979 s; an earlier run on 3a2ac5f with the release 1.2 RTL failed only the top's mutant check (24 of 30)
layout_r12_1,both,route,0.216,0.000,0.103,2,0,1033473,f834d84,first layout of the release 1.2 RTL at 4 threads; sign-off timing groups only: setup +0.366 part +0.216 top; worst signal slew 0.948 ns part 1.088 ns top (targets 1.164 and 1.177); die goals missed at 2371573 and 12304098 um2
area_r12_2,part,floorplan,,,,,,932974,71eca27,release 1.2 second area pass: 47956 cells 8910 registers 1089697 um2 synthesized; scan cell area in the area column; die 2177582 um2 within 2180000; strip 11488430 um2 within 11500000 with 25 um channels and an 11-row south band
layout_r12_2,both,route,0.126,0.000,0.112,2,0,1063609,71eca27,release 1.2 after the area passes at 3 and 4 threads; sign-off logic layout and timing groups pass at both levels; top setup +0.202 hold +0.116; worst signal slew 0.989 ns part 0.953 ns top; 21 um channels overflowed 17 tracks and 25 um with 10 rows left 21 markers
mutants_8,both,rtl,,,,,,,4f5612a,release 1.2 after the area passes with the new cases: partition 26/30 and 14/20 pass; top 25/30 and 14/20 fails the first bar; survivors 27 28 30 of kinds the command sets aside or replaces left undecided at patience 6; 3 and 17 change only what the manual leaves free
ci_landing_9,both,ci,,,,,,,587c23a,clean clone .ci/run alone on 15 idle cores with the release 1.2 RTL: every landing check passed in 1632 s (aim 1200 s not met); partition mutants pass and the top's stand open on their tool: row
gatesim_r12_1,part,signoff,,,,,,,71eca27,partition DRC passes on the layout of layout_r12_2; gate-level simulation fails 6 of 12 runs on both netlists (sweep and refresh updates) as it does on the RTL of 83617d7 before the area passes; netlists proved equal to the RTL; cause not found
ptp_reset_1,top,rtl,,,,,,,692452a,PTP reset bench of the time unit in four states: f2a89c8 fails 19 lines with time_ns unknown in 3 cases; new RTL passes seeds 1 to 4 with the first new time at the partitions 95.0 to 99.3 ns after release; top design and bench checks pass; crossings not run for want of partition views
gatesim_r12_2,part,rtl,,,,,,,f0e9c44,six failing partition runs fail the same way on the RTL from the netlist runs' start states; cause: the first power-on released the core 13 ns after the PTP reset while time_ns was still undefined; testbench releases it 120 ns after; idle credit gates order stress workload pass on the RTL from seed 1 and all ones
defects_r12_1,both,rtl,,,,,,,4002107,five port and reset defects of f2a89c8 mended: busy_until after a core reset; lag allowance in the busy term; busy-until moves at forward updates above 32 ns; PTP reset through two clk_ptp flops; walk read dropped when its walk moved; each test fails on f2a89c8 and passes on the new RTL (bench 16/16 and 17/17; gate-unit; ptp-reset)
layout_r12_3,both,route,0.157,0,0.112,0,0,2178753,4002107,defect mends laid out at 8 threads: top global route overflow 21 tracks at the middle channel's south mouth cleared by spreading the done pins over 200 um; partition view min period 7.183 ns cleared by a 0.25 ns repair margin (7.074 ns); partition +0.157/+0.132 ns, top +0.278/+0.112 ns; slew 1.119 and 0.967 ns
mutants_9,both,rtl,,,,,,,612a3ef,draws on the defect-mended RTL: partition 25/30 with a new survivor in the busy term caught by a window-run case (c3f7eb1), 26/30 and 15/20 in closing run 7; top 25/30 at patience 6 and 30, survivors 3 16 27 28 30, pending tool: row stays
ci_landing_10,both,ci,,,,,,,612a3ef,clean clone .ci/run with CI_CORES=4 beside the closing run on a loaded machine: every landing check passed in 5638 s; partition mutants pass and the top's stand open on their tool: row; not an idle measurement
closing_7,both,signoff,0.157,0,0.112,0,0,2178753,612a3ef,make signoff --record on the unchanged layouts of layout_r12_3: SIGNOFF PASS shp_part (so_part16) and SIGNOFF OPEN shp_top (so_top10) on its tool: mutant row; DRC with extra decks and LVS clean at both levels; top hold +0.112 ns, partition +0.132 ns
own_checks_10,both,signoff,,,,,,,612a3ef,own checks beside closing run 7: all pass but the partition's clock skew 0.296 ns against its 0.25 ns budget (flat 0.384 ns within 0.6 ns); flat timing +0.148/+0.093 ns; clock slew 0.278/0.283 ns; hold buffers 1.99%/6.39%; scan shift, xprop, PTP reset and gate engine benches, cases on 1.1 and mutant stand-in pass
part_skew_2,part,route,0.21,,,,,,0e996ae,partition skew over budget traced to 4x/8x buffers heading gated branches (routed slew up to 0.25 ns); those over 80 ps estimated slew set to 16x after the tree (133 cells): own-check skew 0.296 to 0.183 ns and insertion 1.909 to 1.793 ns
mutants_10,top,rtl,,,,,,,8107ee1,top mutant check run again at patience 6 (2403 s): 25 of 30 against 26 with survivors 3 16 27 28 30 as in mutants_9; control passes; pending tool: row stays
layout_r12_5,both,route,0.250,0,0.136,0,0,2178753,4f23939,both levels from an empty build folder at 8 threads; top own-check skew 0.316 ns (groups 0.31 ns apart after unchecked last pad round) mended by a two-way balance on routed wires with a fixed aim in both routing stages: top skew 0.149 ns insertion 2.050 ns; flat 0.349 ns; own checks pass
closing_8,both,signoff,0.250,0,0.116,0,0,2178753,74defdb,make signoff --record on the layouts of layout_r12_5: SIGNOFF PASS shp_part (so_part17) and SIGNOFF OPEN shp_top (so_top11) on its tool: mutant row (25 of 30; control 14 of 20); DRC with extra decks and LVS clean at both levels; setup +0.254/+0.250 ns hold +0.116/+0.136 ns
own_checks_11,both,signoff,,,,,,,74defdb,own checks in closing run 8: all pass; clock tree partition 1.793/0.183 ns top 2.050/0.149 ns flat 3.770/0.349 ns; flat timing +0.212/+0.095 ns; clock slew 0.207/0.179 ns; hold buffers 1.37%/6.28%; scan shift, xprop, PTP reset and gate engine benches, cases on 1.1 and mutant stand-in
ci_landing_11,both,ci,,,,,,,74defdb,clean clone .ci/run with CI_CORES=4 and an empty HOME beside closing run 8: every landing check passed in 4132 s; partition mutants pass and the top's stand open on their tool: row; not an idle measurement
ci_landing_12,both,ci,,,,,,,19a1482,clean clone .ci/run alone on 15 idle cores with an empty HOME: every landing check passed in 1511 s (aim 1200 s not met); function checks 1382 s partition and 1329 s top; flow through placement 127 s; partition mutants pass and the top's stand open on their tool: row
defects_r12_2,both,rtl,,,,,,,774b3da,two defects of 80514e9 mended: judgement prepared for a done kept across a busy-until move of 4 ns or more when it holds with 992 ns to spare; ring node's core_ready copy cleared by the core reset; gates case fails on 80514e9 (24 errors; done to grant up to 22 cycles; intervals up to 103) and reset_core case (30 of 30 accepted); both pass on the new RTL with all 12 runs
layout_r12_6,both,route,0.29,0,0.12,0,0,2170705,feb8cd6,both levels at 8 threads on the mended RTL: partition at 52.5% (1817.28 x 1194.48 um; 52% missed the die and strip goals); 16x clk_core root and 8x inner buffers behind gates: partition skew 0.265 to 0.215 ns insertion 2.125 to 1.896 ns; top skew 0.169 ns insertion 2.088 ns; flat 0.304 ns; top feed points written again
own_checks_12,both,signoff,,,,,,,feb8cd6,own checks on the layouts of layout_r12_6: all pass; clock tree partition 1.896/0.215 ns top 2.088/0.169 ns flat 3.823/0.304 ns; flat timing +0.125/+0.095 ns; clock slew 0.297/0.300 ns; hold buffers 1.26%/3.77%
mutants_11,both,rtl,,,,,,,cd17ebd,draws on the RTL of the mends: partition 25 of 30 at a0b9303 (survivors 3 5 6 8 17); 6 caught by a new credit case (0920086) for 26 of 30 and 15 of 20; 3 5 8 17 shown only by stimulus outside the manual; top 26 of 30 and 14 of 20 passes and its tool: pending row is removed
closing_9,both,signoff,0.161,0,0.112,0,0,2170705,cd17ebd,make signoff --record on the layouts of layout_r12_6: SIGNOFF PASS shp_part (so_part19) and SIGNOFF PASS shp_top (so_top13); a first attempt at a0b9303 failed on the partition's mutants (so_part18 25 of 30) and the top's levels (so_top12); setup +0.161/+0.248 ns hold +0.112/+0.119 ns
own_checks_13,both,signoff,,,,,,,cd17ebd,own checks in closing run 9: all pass with the figures of own_checks_12; scan shift 8960 and 37803 registers; xprop; PTP reset and gate engine benches and their runs on f2a89c8
ci_landing_13,both,ci,,,,,,,cd17ebd,clean clone .ci/run with CI_CORES=3 and an empty HOME beside closing run 9: every landing check passed in 5644 s; not an idle measurement
area_r12_3,part,floorplan,,,,,,930069,7ebecdd,partition at high synthesis effort (ab22d2d): 47137 cells 8960 registers 1086090 um2 against 1094871 at medium; scan cell area in the area column; outline at 52% (51.99%) 1817.28 x 1194.48 um (2170705 um2) and strip 11430720 um2 within both goals; goal area and maximum effort gained nothing more
layout_r12_7,both,route,0.29,0,0.08,0,0,2170705,39130d1,both levels at 52% on the high-effort netlist in 7 builds: partition skew 0.316 ns with the scripts of 7ebecdd; 8x buffers behind gates set back where early and leaves padded on the routes (191 pads at 0.16 ns): 0.207 ns; top forks off their layers after the antenna cure in 4 builds; diodes beside pads on trunks: all own checks pass; wns and hold from the partition repair stage
closing_10,both,signoff,0.191,0,0.076,0,0,2170705,fb5b420,make signoff --record on the layouts of layout_r12_7: SIGNOFF PASS shp_part (so_part20) and SIGNOFF PASS shp_top (so_top14); a first attempt at 39130d1 was stopped after its layouts because the top synthesis read a stale partition view; setup +0.191/+0.330 ns hold +0.076/+0.114 ns
own_checks_14,both,signoff,,,,,,,fb5b420,own checks in closing run 10: all pass; clock tree partition 1.877/0.207 ns top 1.949/0.143 ns flat 3.711/0.344 ns; flat timing +0.148/+0.062 ns; clock slew 0.253/0.204 ns; hold buffers 1.43%/3.82%; clock layers 735/197 nets; scan shift 8960 and 37803 registers; xprop; unit benches and their runs on f2a89c8
ci_landing_14,both,ci,,,,,,,fb5b420,clean clone .ci/run with CI_CORES=3 and an empty HOME beside closing run 10: every landing check passed in 5335 s; not an idle measurement
