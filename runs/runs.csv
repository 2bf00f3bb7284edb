run,label,stage,wns_ps,tns_ps,worst_hold_ps,overflow,drc,core_area_um2,cells
synthesis_nb2,NUM_BFLY 2,synthesis,,,,,,,61854
placement_nb2,NUM_BFLY 2,global placement,6.5,0,,0,,59182,63451
synthesis_nb1,NUM_BFLY 1,synthesis,,,,,,,57919
placement_nb1,NUM_BFLY 1,detailed placement,20.4,0,-14.8,0,,57440,
cts_stock,stock tree from the pin,clock tree,34.0,0,13.7,,,57440,
cts_taps,six pre-placed taps with a tree each,clock tree,,,,,,57440,
grt_trunk,trunk to the centre with memories off the M4 tracks,global route (DRT-0073),,,,,,57440,
r1,trunk and LVT tree with memories on the M4 tracks,eco,24.7,0,6.9,413,0,57440,93449
r2,r1 with thinned rows along the memory pin edges,detailed placement (DPL-0033),,,,,,57440,
r3,r1 with an SLVT tree,eco,28.3,0,8.1,454,0,57440,93150
r4,r3 with a leaf buffer copy for each memory,eco,29.4,0,10.2,361,0,57440,94259
final_func,r4 with plain fillers on the committed netlist,gds,33.0,0,9.8,265,0,57460,92712
final,final_func with the ECO in shift mode too,gds,33.3,0,9.8,265,0,57460,93019
frozen,frozen RTL (ec2e462) through the same flow,gds,26.1,0,7.2,345,0,57522,92877
stacks12,twelve-cut M5 to M8 stacks on the frozen RTL,global route,,,,630,,57522,
gaps,stacks12 with the CORDIC guard bits and soft blockages in the bank gaps,global route,,,,632,,57522,
stacks6,gaps with six-cut stacks,global route,,,,330,,57522,
fences,stacks6 with the outer towers' bank registers fenced,global route,,,,164,,57522,
grid,fences with M6 and M7 derated 10% (sign-off slack and ir),gds,32.6,0,1.4,6,0,57522,90892
release_1_0,make signoff of 5f315a8 from a clean checkout (SIGNOFF PASS),gds,46.1,0,7.1,136,0,57522,88375
release_1_0_bars,signoff run --release on the release 1.0 build (SIGNOFF PASS),gds,46.1,0,7.1,136,0,57522,88375
plan_regions,release 1.0 netlist with engine in tower 1's channel and front end and output unit in their regions (overflow in tracks; edges not reported),global route,,,,110283,,57522,
plan_guides,plan_regions with the regions taken away after main placement,global route,,,,13328,,57522,
gap_stacks,release 1.0 netlist with no stacks on M8 straps across a bank gap,gds,36.0,0,6.9,70,0,57522,
west_memories,release 1.0 netlist with the west memories clear of tower 0's gap,detailed route,,,,19,,57522,
gaps_and_memories,gap_stacks and west_memories together (sign-off slack and ir),gds,80.2,0,5.0,6,0,57522,
memory_gates_parent,gaps_and_memories with each memory gate one tree level higher,detailed route,,,,19,,57522,
release_1_1,make signoff of 289b41a from a clean checkout (SIGNOFF PASS),gds,80.2,0,5.0,6,0,57522,84017
release_1_1_bars,signoff run --release on the release 1.1 build (SIGNOFF PASS),gds,80.2,0,5.0,6,0,57522,84017
gap_box_stacks,289b41a with stacks left off only inside the bank gaps (sign-off ir only),gds,33.9,0,6.4,8,0,57522,
r12_first,gates drive their registers; memory taps by predicted arrival; scan re-order; HB1 to HB4 free,global route,,,,3,,57522,
r12_memory_buffers,HB1 barred; gates sized; scan order weighs arrival; memory taps timed and delay buffers,global route,,,,6,,57522,
r12_lower_layers,r12_memory_buffers with M2 to M5 derated 45%,global route,,,,263,,57522,
r12_gap_band,r12_memory_buffers with stacks off across the gap band,global route,,,,8,,57522,
r12_m6_5pct,r12_gap_band with M6 and M7 derated 5%,global route,,,,8,,57522,
r12_m6_0pct,r12_gap_band with M6 and M7 not derated,global route,,,,1,,57522,
r12_candidate,stacks in the gap boxes; 10 um bank-register strip (whole sign-off: clocks and record failed),gds,38.4,0,7.9,0,0,57522,72159
r12_gate_slew,r12_candidate with gate sizes bounded by slew and ECO hold margin 7 ps (sign-off slack and clocks),gds,72.6,0,10.3,0,,57522,72478
release_1_2,make signoff of 638bcf4 from a clean checkout (SIGNOFF PASS),gds,72.6,0,10.3,0,0,57522,72478
release_1_2_bars,signoff run --release on the release 1.2 build (SIGNOFF PASS),gds,72.6,0,10.3,0,0,57522,72478
r13_fence_lift,units fenced in their regions for the main placement and lifted for a free incremental one; engine east; channels 15/15/15 (4 threads),global route,40.6,,10.0,2,,57522,80067
r13_engine_channel,r13_fence_lift with the engine in tower 1's 40 um channel and the output unit east (4 threads),global route,18.7,,10.0,8,,57522,81048
r13_fence_unbuffered,units fenced; main placement adds no buffers (4 threads),global route,-63.5,,8.4,579,,57522,84322
r13_buffers_centred,r13_fence_lift with the placement's buffers moved to the centre of their pins instead (4 threads),global route,-145.2,,10.0,1386,,57522,86175
r13_buffers_adopted,buffers join the region of the unit they serve and the fenced placement goes on (first global-route pass 92642 edges over; stopped) (4 threads),global route,,,,92642,,57522,
r13_free,no unit fences: channels 15/15/15 and the new memory places alone (release 1.2 repair settings; 4 threads),global route,45.4,,10.0,1,,57522,78948
r13_fence_legalize,free placement and unit fences for its legalization only (wire estimate 868 to 1356 mm; stopped) (4 threads),detailed placement,,,,,,57522,
r13_lift_legalize,r13_fence_lift with the fences set again for legalization (4 threads),global route,-72.5,,10.0,674,,57522,83051
r13_refence,r13_fence_lift with the fences set again for a fenced incremental placement (wire estimate 1129 mm; stopped) (4 threads),global placement,,,,,,57522,
r13_free_refence,free placement then a fenced incremental one (wire estimate 775 to 1269 mm; stopped) (4 threads),global placement,,,,,,57522,
r13_small_fences,only capture; control and output units fenced in main placement (wire estimate 1096 mm; stopped) (4 threads),global placement,-664.6,,,,,57522,
r13_small_refence,free placement then only the small units fenced for an incremental one (wire estimate 1033 mm; stopped) (4 threads),global placement,,,,,,57522,
r13_fitted_refence,free placement then regions drawn round it fenced for an incremental one (wire estimate 1153 mm; stopped) (4 threads),global placement,,,,,,57522,
r13_tower1_strip,r13_free with a bank-register strip in tower 1 as in towers 0 and 2 (wire estimate 938 mm against 768 mm; stopped) (4 threads),global placement,-201.3,,,,,57522,
r13_free_margin,r13_free with per-memory clock targets; hold cells freed only for hold repair; setup margin 40 ps; gate slew 50 ps (4 and 8 threads alike),gds,47.7,0,8.1,1,0,57522,
r13_no_strips,r13_free_margin without the bank-register strips of towers 0 and 2 (4 threads),gds,73.9,0,11.5,4,0,57522,
r13_channels_16,r13_no_strips with 16 um channels and a 53.5 um east region (4 threads),global route,60.5,,10.0,3,,57522,77518
r13_channels_17,r13_no_strips with 17 um channels and a 52 um east region (4 threads),global route,65.5,,10.0,9,,57522,77568
r13_m2m5_15,r13_no_strips with 15% of M2 to M5 held back in global routing (4 threads),gds,77.3,0,11.6,1,0,57522,
r13_m2m5_10,r13_no_strips with 10% of M2 to M5 held back in global routing (4 threads; the release flow),gds,75.4,0,7.0,0,0,57522,
r13_release_try,make signoff of 7ff4b01 (stopped at the hand-off: yield report failed on 2 clock nets above the leaves without a trunk and 1 M4 jog on a trunk),gds,75.4,0,7.0,0,0,57522,
r13_trunk_before_grt,abutting tree buffers moved 3 um before global routing (global route ends 2 edges over),gds,66.8,0,8.1,2,0,57522,
r13_trunk_eco_late,abutting buffers moved and jogged trunk rerouted in the ECO after its repairs (ECO hold fell to +1.8 ps),gds,75.4,0,1.8,0,0,57522,
release_1_3,make signoff of b4f9133 from a clean checkout (SIGNOFF PASS; own unit map failed),gds,81.3,0,11.1,0,0,57522,70799
r13_drc_seeds,signoff drc with --seed 2 to 5 on the release 1.3 build (each PASS; 293 of 620 windows over five draws),gds,,,,,0,57522,70799
release_1_3_bars,signoff run --release on the release 1.3 build (SIGNOFF PASS),gds,81.3,0,11.1,0,0,57522,70799
eco1_dev_a,ECO 1 first stage on release 1.3's database (sign-off parasitics and electrical failed: new flops named without escaped brackets; port nets reused ahead of their input buffers),gds,,,,0,,57522,
eco1_dev_b,ECO 1 stage of cd2cd17 on release 1.3's database (sign-off: every check passed but record; no row for the ECO yet),gds,81.3,0,11.1,0,0,57522,70831
release_1_4,make signoff of cd2cd17 from a clean checkout: release 1.3 and ECO 1 both SIGNOFF PASS; own unit map failed on both; the ECO's four-state check on the routed netlist failed on scan_out (mended in c5c83fd),gds,81.3,0,11.1,0,0,57522,70831
release_1_4_bars,signoff run --release of prach_fde_eco1 on the release 1.4 build (SIGNOFF PASS; faults 5 of 5; record 18 of 18),gds,81.3,0,11.1,0,0,57522,70831
dev15a,release 1.5 work: transit stages gated by slice and spare clusters; no late-leaf step (clock insertion 329.0 ps and skew 57.2 ps at SS on the own report),gds,,,,,,57522,
dev15b,release 1.5 work: late-leaf step without a window and a 40 ps memory skew budget (insertion 324.0 ps and skew 57.7 ps at SS; 3182 hold buffers at the memories; spare reach 33.8 um),gds,,,,,,57522,
dev15c,release 1.5 work: gate copies at the leaves of two-level gated subtrees and a 55 ps budget (skew 114.1 ps at SS; copies dropped),gds,,,,,,57522,
dev15d,release 1.5 work: late-leaf window of 25 ps and spare sites over the whole core (insertion 312.3 ps and skew 54.7 ps at SS; spares 1.51%),gds,,,,,,57522,71688
dev15e,release 1.5 work: spare reach 24.5 um (92 clusters; latest register 325.2 ps at the tree stage; stopped),cts,,,,,,57522,
release_1_5a,make signoff of 7834d7b from a clean checkout (SIGNOFF PASS; hold +6.3 ps at FF under the 8 ps target; own checks stopped at the spare count of 1.51%; hand-off checks not run),gds,71.7,0,6.3,0,0,57522,71688
release_1_5,make signoff of 4805ed4 from a clean checkout (SIGNOFF PASS; unit map failed as listed),gds,71.7,0,10.2,0,0,57522,72638
release_1_5_bars,signoff run --release on the release 1.5 build (SIGNOFF PASS; faults 5 of 5; record 18 of 18),gds,71.7,0,10.2,0,0,57522,72638
r13_rebuild_slack,make final of b4f9133 at 6 threads (DEF and netlist identical to the release run) and signoff run --only slack (PASS; func SS 0.081323 ns as released),gds,81.3,0,11.1,,,57522,70799
eco2_dev_a,release 1.6 work: ECO 2 read the APB reset synchronizer's first stage to refuse at the setup edge; signoff --only crossings and frozen FAILED (first stage feeds logic; M5 and V4 changed on u_apb_regs._1643_),gds,,,,,,57522,72638
eco2_dev_b,release 1.6 work: PSLVERR refusal in the access phase on five spares of cluster 44; one routing round; signoff routing FAILED on M4 end-of-line rules and drc on M4.S.2 at one place (u_apb_regs._0689_),gds,71.7,0,10.2,0,1,57522,72638
eco2_dev_c,release 1.6 work: held wires grown at their line ends; one round; signoff routing FAILED on four corner spacings of M2 and M3,gds,71.7,0,10.2,0,,57522,72638
eco2_dev_d,release 1.6 work: routing in rounds with the faults' gaps kept clear (closed in round 3); signoff routing drc frozen slack electrical PASS; drc --seed 2 to 5 PASS,gds,71.7,0,10.2,0,0,57522,72638
release_1_6,make signoff of 2866c80 from a clean checkout (release 1.5 SIGNOFF PASS 29 checks; ECO 2 SIGNOFF PASS 30 checks; unit map failed as listed on both),gds,71.7,0,10.2,0,0,57522,72638
release_1_6_bars,signoff run --release on the release 1.6 build (SIGNOFF PASS 31 checks; faults 7 of 7; record 18 of 18; mutants 30 of 30 and 17 of 20),gds,71.7,0,10.2,0,0,57522,72638
r16_grade_1100,release 1.6 sign-off layout timed at 909 ps in func at SS (68 endpoints under +20 ps by class),timing,-19.3,,,,,57522,72638
t1_drc_seeds,drc --seed 6 to 8 of the ECO 2 configuration on the 2866c80 release build (each PASS; window (6 11) judged by all three),gds,,,,,0,57522,72638
a1_1100,release 1.7 attempt 1: synthesis and layout at 909 ps with synthesis derate 1.10; ECO setup margin 20 ps; memory read margin 60 ps; sign-off slack at 909 ps only; 92 spare clusters (1.503% fails),gds,58.0,0,11.0,0,,57522,73462
h0_hold_margin,release 1.7 settings with tree and routing-stage hold margin 0 ps at 6 threads: 4987 hold buffers (not kept; slacks from the ECO stage's own extraction),gds,73.0,0,10.2,0,,57522,
h1b_skew_budget_65,release 1.7 settings with memory skew budget 65 ps at 6 threads: 4746 hold buffers but skew 81.0 ps at SS (not kept; slacks from the ECO stage's own extraction),gds,64.6,0,10.3,0,,57522,
h58_skew_budget_58,release 1.7 settings with memory skew budget 58 ps: 5412 hold buffers and skew 76.5 ps at SS (not kept; slacks from the ECO stage's own extraction),gds,69.8,0,10.5,0,,57522,
rc17_first,make signoff of ddc6dcc (same layout as the release; 1.1 GHz SIGNOFF FAIL on coverage and mutants: the occasion-done clear_edge runs failed at 909 ps on a bench rounding; 1.0 GHz SIGNOFF PASS 29 checks),gds,63.5,0,10.4,0,0,57522,73491
release_1_7,make signoff of b523bb3 from a clean checkout (1.1 GHz SIGNOFF PASS 29 checks; 1.0 GHz SIGNOFF PASS 29 checks at +154.5 ps; unit map failed as listed),gds,63.5,0,10.4,0,0,57522,73491
release_1_7_bars,signoff run signoff/prach_fde_1100.toml --release on the release 1.7 build (SIGNOFF PASS 30 checks; faults 13 of 13; record 18 of 18; mutants 30 of 30 and 17 of 20),gds,63.5,0,10.4,0,0,57522,73491
dev_1_8,first layout of the clocked resets (RTL of 252b3db): 39 clock gates on pclk from synthesis; clk tree of nine levels and 334.8 ps of insertion at SS (not kept; slacks from the flow's own final report),gds,76.3,0,10.2,0,0,57522,
r17_cts,release 1.7 (172aeb8) rebuilt to the tree stage for the comparison: eight levels and registers clocked from 267.1 to 316.8 ps,cts,,,,,,57522,
c18,development build of 8f7921e (DEF byte for byte the release's): sign-off --only slack at 909 ps,gds,45.8,0,11.2,0,0,57522,72719
c18x_tree_hold,c18's placement with the reset pins' hold into the clocked synchronizers checked in the tree stage: the tree builder still used no skew on purpose (not kept),cts,,,,,,57522,
rc18_first,make signoff of 7b7ce87 from a clean checkout (1.1 GHz SIGNOFF FAIL on faults: 19 of 20; the 1.0 GHz sign-off beside it stopped),gds,45.8,0,11.2,0,0,57522,72719
release_1_8,sign-off of 8d2ed15 on the 7b7ce87 release build (1.1 GHz SIGNOFF PASS 29 checks; 1.0 GHz SIGNOFF PASS 29 checks at +132.5 ps; own checks pass but the listed unit map),gds,45.8,0,11.2,0,0,57522,72719
