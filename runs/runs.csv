run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synthesis_first,synthesis,0.07,0,,,,532624,estimate of the layout; cells 33427
placement_first_try,global placement,,,,0.097,,,detailed placement failed on 172 sequencer cells
placement_first,detailed placement,1.050,0,-0.612,0.095,,640781,ideal clocks after setup repair; -0.157 ns before it
route_first,global route,0.304,0,-0.029,24900,,,guides of named cells only; overflow in tracks on 12473 gcell edges
route_wrapper_strips,global route,0.893,0,0.018,30859,,,read registers guided in front of the SRAM pins; west column still overfull
route_adopted_logic,global route,1.219,0,0.078,10,,,unnamed logic of the CIC and sequencer in their guides
route_channels,global route,1.352,0,0.104,5,,,sparser sequencer guide and two-row channels between guides
route_metal5,global route,0.995,0,0.049,3,,,Metal5 kept back 20% instead of 30%
route_full_reroute,global route,,,,13,,,all nets routed again after repair; stopped by the overflow check
route_repair_at_tree,global route,0.396,0,-0.074,858,,,repair moved from global routes to after the tree; CIC guide round the sequencer
route_guides_dropped,detailed route,1.272,0,0.053,0,0,,guides removed after global placement; sign-off setup 1.277 hold 0.040
final_hold_margin_0.10,final,1.272,0,0.019,0,0,664520,RTL of f02ae07; sign-off slack at the fast corner
final_hold_margin_0.15,final,1.266,0,0.047,0,0,664520,sign-off slack; 570 hold buffers
signoff_first,sign-off,1.266,0,0.047,0,0,664520,whole sign-off: 28 passed; coverage (bench reset run) and record failed; DRC and LVS clean
make_signoff_clean,sign-off,1.266,0,0.047,0,0,664520,make signoff from a clean copy: 28 passed; own checks pass but idle power with a beat waiting (33.7%)
final_capture_gate,final,1.209,0,0.056,0,0,,idle power with a beat waiting 12.7%; flushed 8.4%
signoff_final,signoff,1.209,0,0.036,0,0,662519,SIGNOFF PASS; idle 8.4%, beat waiting 12.7%; drop 0.03%
handoff_readback,hand-off,1.209,0,0.036,,,,views of 541b6a3 read back in a chip top; models within 3% of the period of the block; input hold 0.26 ns optimistic at slow and 0.11 at fast
handoff_models_derated,hand-off,1.209,0,0.036,,,,models rewritten on the layout of 541b6a3 in build/ho with the clock paths derated twice in the model session; input arcs within 4 ps of the block at both corners (were 107 ps at slow and 44 at fast); outputs up to 148 ps better for setup and 51 for hold at slow still open
clock_first_rebuilt,sign-off,1.266,0,0.047,0,,,layout of 61c2558 rebuilt; sign-off clocks and slack only; skew 0.100 port skew 0.049; tree 18-25 levels; 575 hold buffers
clock_signed_off_read,sign-off,1.209,0,0.036,0,,,signed-off layout read again; skew 0.207 port skew 0.111; tree 20-26 levels and 2.1 ns; 537 hold buffers
clock_own_spacing,global route,,,,2,,,builder's own buffer spacing and a 100 ps skew limit; 8 levels; stopped by the overflow check in six builds (SRAM clocks early; wide spacing rule on half the levels or the root or none)
clock_leaf_60um,final,1.367,0,0.035,0,,,leaf clusters within 60 um and SRAM clocks one stage early; sign-off clocks and slack only; skew 0.134 port skew 0.093; 473 hold buffers; clock report fails on the antenna diodes at clk and pclk
antenna_strict_before,final,1.209,0,0.036,0,0,662519,layout of signoff_final under the stricter antenna deck: 0 markers; highest ratio 199.8 of 200
antenna_diodes,final,1.213,0,0.031,0,0,664281,336 diodes (80 inputs; 256 SRAM read data); stricter deck 0 markers with highest ratio 195.1; sign-off slack and DRC
hold_eco_before,final,1.356,0,0.017,0,0,665598,routed database of build/eco taken through the final stage without the ECO; sign-off slack clocks electrical; skew 0.098 port skew 0.054; 471 hold cells
hold_eco,final,1.356,0,0.082,0,0,665614,hold ECO on the extracted routed layout (margin 0.08 ns; ends under it only): 1 buffer and 2 cells resized; 6 nets rerouted; stage 7 s; sign-off slack clocks electrical antenna routing; clock report passes
clock_free_registers,final,1.356,0,0.082,0,,,free clk registers held back by two trunk buffers one size down (sg13g2_buf_8 to buf_4); sign-off clocks and slack only; skew 0.098 port skew 0.054; hold includes the routed hold repair (3 cells); 472 hold buffers
antenna_diodes_new_tree,final,1.367,0,0.035,0,,665500,337 diodes on the tree of f8db87f; stricter deck 0 markers with highest ratio 199.7; sign-off slack clocks routing antenna; clock report passes
signoff_closure,signoff,1.356,0,0.082,0,0,665614,SIGNOFF PASS (30); skew 0.098 port skew 0.054; 337 diodes; strict antenna deck 0 markers; idle 7.8%, beat waiting 12.6%
handoff_readback_final,hand-off,1.356,0,0.082,,,,views of a3a9790 (signed-off layout) checked and read back; inputs within 2 ps of the block like for like; chip top within 3% of the period; output setup bias 0.13 ns at slow still open
release_1_0,signoff,1.356,0,0.082,0,0,665614,make clean; make signoff SIGNOFF_FLAGS=--release on a5101c0: SIGNOFF PASS (31) with record compared; own checks pass; 14 min 24 s
signoff_clean_record,signoff,1.356,0,0.082,0,0,665614,make clean; make signoff --record on 021a5b3 (release sources): SIGNOFF PASS (30); same figures; 18 min 43 s
power_baseline_1_0,signoff,1.356,0,0.082,0,0,665614,release 1.0 power split: flops 23.46 mW; tree 9.72; SRAM 7.65 (estimate); other 2.45; idle script 26.5 mW at full load against 35.6 by its timer's flop clock-pin model
clock_gates_trial_synthesis,synthesis,0.18,0,,,,502269,1.1 RTL freeze e5479d7; 29580 cells; 30355 um2 fewer cells; die 2074.08 x 1383.48 at 53%
clock_gates_root_moved,final,1.326,0,0.073,0,,,root gates moved to load centroids (since fixed); power 24.07 mW; skew 0.157 port skew 0.080
clock_gates_skew_100,final,1.353,0,0.073,0,,,build/f2: tree limit 100 ps; power 23.97 mW; skew 0.136 port skew 0.082; idle 4.2% wait 7.7%
clock_gates_skew_50,final,1.401,0,0.073,0,,,build/fA: tree limit 50 ps; power 24.67 mW; skew 0.099 port skew 0.045; chosen
clock_gates_cluster_40,final,1.358,0,0.077,0,,,50 ps limit with 40 um leaf clusters; power 24.60 mW; skew 0.119 port skew 0.059
handoff_per_check,hand-off,1.356,0,0.082,,,,1.0 layout; slow Liberty for setup and fast for hold; outputs 0.131 ns better for setup at slow before and 0.000 after
signoff_record_1_1,signoff,1.401,0,0.073,0,0,648430,make clean; make signoff --record on 51cd61b: SIGNOFF PASS (30) with extra DRC rules; 24.67 mW; skew 0.099 port skew 0.045; check-handoff failed on scan_en setup arc (mended in 100b456); about 20 min
release_1_1_first,signoff,1.401,0,0.073,0,0,648430,fresh clone of 61ca59c; make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS (31) with record compared; own checks pass; idle 6.0% wait 9.4%; 18 min 30 s
clock_gates_step_cic_lanes,final,1.321,0,0.084,0,,,RTL 721dcb1 (CIC and lane gates) with 50 ps tree; 30.36 mW; idle script load 16.953 mW; idle 12.5%; wait 19.0% (over 15%); skew 0.133
clock_gates_step_control,final,1.209,0,0.072,0,,,RTL 721dcb1 plus gated acq_ctrl; 28.85 mW; load 16.233 mW; idle 4.4%; wait 11.5%; skew 0.088; found the free-branch stop fixed in d24496d
release_1_1_final,signoff,1.401,0,0.073,0,0,648430,fresh clone of c023416; make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS (31) with record compared; own checks pass; final DEF identical to the 61ca59c release run; 15 min 55 s
eco_1_2_trial,final,1.401,0,0.073,0,0,648575,trial ECO of bbdbdfa on 1.1's 5_route.odb: 9 cells added; 0 moved; 33 nets rerouted (5 neighbours); equiv pass; clock skew 0.0987 port skew 0.045; same timing as 1.1
eco_1_2_record_first,signoff,1.401,0,0.073,0,0,648575,make clean; make signoff --record on 7ac2ade: size; equiv and gatesim failed (patched copy not synthesized from a clean build); stopped; fixed in 20cb1a4
eco_1_2_record,signoff,1.401,0,0.073,0,0,648575,make clean; make signoff SIGNOFF_FLAGS=--record on 20cb1a4: SIGNOFF PASS acq_core_eco (31) with extra DRC rules; own checks pass; 26 min 19 s
release_1_2_final,signoff,1.401,0,0.073,0,0,648575,fresh clone of ac904e7; make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS acq_core_eco (32) with record compared; own checks pass; ECO DEF identical to the record run; 22 min 28 s
release_1_1_alone,signoff,1.401,0,0.073,0,0,648430,make signoff VARIANT=base on a4712c7: SIGNOFF PASS acq_core (31) with extra DRC rules and 1.1 record compared; own checks on the 1.1 sources pass; 25 min 41 s
trunk_2_0_first,signoff (clocks slack),1.246,0,0.035,0,,,trunk with the parameter RTL on the 1.1 flow and fixed die: clock skew 0.167 ns and port skew 0.104 ns over target (runs/clock_tree_2_0.rst)
clock_tree_2_0_trials,final,1.394,0,0.066,0,,,eleven tree trials on the standard core; extraction rules before the tree and 40 um leaf clusters kept: skew 0.0992 ns and port skew 0.0579 ns at sign-off
deep_placement_first,global route,-0.453,,0.148,0,,,acq_core_deep on 41ea666: 3:2 die with the FIFO turned; 96 bank read registers fail placed at -0.522 ns before the two-cycle read is in the constraints
deep_placement,placement,0.281,0,,,,,acq_core_deep on 80316fa with the two-cycle read declared: worst path a lane multiplier (runs/deep_placement_2_0.rst)
deep_signoff_first,signoff,0.429,0,0.074,0,0,663050,make signoff CORE=acq_core_deep on 15ccc4f (platform wire values): SIGNOFF FAIL on goals (clock skew 0.143 ns and port skew 0.088 ns) and record; own utilization script stopped
record_2_0,signoff,1.394,0,0.066,0,0,651123,make clean; make -j2 signoff SIGNOFF_FLAGS=--record on 761b469: acq_core SIGNOFF FAIL on mutants (25 of 30); own check-handoff failed on scan_en's fast setup (18 ps)
record_2_0_deep,signoff,1.143,0,0.093,0,0,671201,same run: acq_core_deep SIGNOFF OPEN (clock skew 0.104 ns pending); own check-handoff failed on scan_en's fast setup (34 ps)
signoff_2_0,signoff,1.394,0,0.066,0,0,651123,make -j2 signoff SIGNOFF_FLAGS=--record on 14956e0 (layouts of the 761b469 build): SIGNOFF PASS acq_core (30) with extra DRC rules; own checks pass; 32 min 38 s
signoff_2_0_deep,signoff,1.143,0,0.093,0,0,671201,same run: SIGNOFF OPEN acq_core_deep (28 passed; clock skew 0.104 ns pending); own checks pass
ci_2_0,ci,,,,,,,fresh clone of 39dac73 with an empty HOME: make ci via .ci/run passed for both cores in 9 min 10 s (16 min 17 s on 14956e0 beside a whole sign-off)
clock_skew_2_0_before,signoff,1.394,0,0.066,0,0,651123,part 1 layouts rebuilt at bfdffb4: make clock-branches spreads (ours) acq_core 84/100 ps slow/fast; acq_core_deep 113/95 ps
clock_skew_2_0_trials,layout,,,,,,,attempts 1-5 of runs/clock_skew_2_0.rst (two gates on every path; trims on global routes; removal in flow.sdc): every one wider at the slow corner; not kept
clock_skew_2_0_trim,signoff,1.394,0,0.0847,0,0,651163,15befd0: clock_trim.tcl in the routed hold stage; signoff --only clocks slack electrical: acq_core skew 0.0839 port 0.0471; acq_core_deep skew 0.0913 port 0.0502 hold 0.0927
record_2_0_part2,signoff,1.394,0,0.0847,0,0,651163,make clean; make -j2 signoff SIGNOFF_FLAGS=--record on b31814e: SIGNOFF PASS acq_core (30) and SIGNOFF PASS acq_core_deep (29); own checks pass; 33 min 43 s
record_2_0_part2_deep,signoff,1.143,0,0.0927,0,0,671275,same run: acq_core_deep clock skew 0.0913 ns port skew 0.0502 ns power 25.51 mW
release_2_0,signoff,1.394,0,0.0847,0,0,651163,fresh clone of 5d33cb3 with an empty HOME: make clean; make -j2 signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS acq_core (31) as a release; own checks pass; 29 min 2 s
release_2_0_deep,signoff,1.143,0,0.0927,0,0,671275,same run: SIGNOFF PASS acq_core_deep (30) as a release; records compared; own checks pass
ci_2_0_release,ci,,,,,,,fresh clone of 5d33cb3 with an empty HOME: make ci via .ci/run passed for both cores in 9 min 53 s
spares_first_2_1,global route,,,,3,,,acq_core with 90 spare groups and every spare flop on the CIC root gate: 3 gcell edges over after the first route and 1 after the hold repair (lanes Metal2); deep clk spread 118 ps after the trim
spares_guides_2_1,global route,,,,1,,,as spares_first_2_1 with lane and CIC guides counting the spares: 1 edge over (CIC); the report held the first route's markers
spares_branch_2_1,signoff clocks,1.4353,0,0.0998,0,0,,spare flops on the root net of their nearest registers; acq_core clock skew 0.1003 ns over 0.10 (port 0.0552); deep 0.0892 ns
spares_trim3_2_1,signoff clocks,,,,0,,,trim at three corners and a wider search: acq_core clock skew 0.1009 ns; flow and sign-off timers 19 ps apart by branch on the unbuffered entry net
spares_dist350_2_1,signoff clocks,,,,0,,,tree at most 350 um between cells: acq_core 0.0946 ns, deep 0.1067 ns; timers agree within 4 ps
spares_dist500_2_1,signoff clocks,,,,0,,,tree at most 500 um between cells: acq_core 0.0845 ns (kept), deep 0.1017 ns (deep keeps the builder's spacing, 0.0892 ns)
record_2_1,signoff,1.467,0,0.0977,0,0,677969,make clean; make -j2 signoff SIGNOFF_FLAGS=--record on 26b8011: SIGNOFF PASS acq_core (30) and SIGNOFF PASS acq_core_deep (29); own checks pass; 32 min 8 s; clock skew 0.0845 port 0.0453 power 26.18 mW
record_2_1_deep,signoff,1.968,0,0.0945,0,0,699330,same run: acq_core_deep clock skew 0.0813 ns port skew 0.0402 ns power 26.17 mW
release_2_1,signoff,1.467,0,0.0977,0,0,677969,fresh clone of 8a8d19c beside the locked limits with an empty HOME: make clean; make -j2 signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS acq_core (31) as a release; lock and records compared; own checks pass; 29 min 12 s
release_2_1_deep,signoff,1.968,0,0.0945,0,0,699330,same run: SIGNOFF PASS acq_core_deep (30) as a release; records compared; own checks pass
release_2_1_elsewhere,signoff,1.467,0,0.0977,0,0,677969,same commit cloned under /var/cache, away from the locked limits: SIGNOFF PASS acq_core (30) and acq_core_deep (29) with lock not applicable; 29 min 29 s
ci_2_1_release,ci,,,,,,,fresh clone of 8a8d19c with an empty HOME: make ci via .ci/run passed for both cores in 8 min 44 s
metal_2_2_first_try,metal fix,,,,,,,fix script stopped before routing: the configuration reset branch beside TRIG_FALL would have taken a ninth load (fanout limit 8); the script then takes the nearest configuration reset branch with a load to spare
metal_2_2_trial,signoff,1.453,0,0.0892,0,0,677969,make metal-final on 5b6273b (same layout as bf08ce4): 7 spares used; 27 nets rerouted; sign-off frozen with layers = routing layers failed (the check holds the named layers); with TopVia2/TopMetal2 and base_layers: 23 checks pass; goals then open only for bench figures not run
record_2_2_metal,signoff,1.453,0,0.0892,0,0,677969,make clean; make -j2 signoff SIGNOFF_FLAGS=--record on dd50d1e: SIGNOFF PASS acq_core_metal (31); frozen 9/9; cells added/removed/moved/resized 0; nets_rerouted 27; faults 11/11; mutants 26/30 and 18/20; own checks pass; 30 min 26 s
record_2_2_deep,signoff,1.968,0,0.0945,0,0,699330,same run: SIGNOFF PASS acq_core_deep (29); final DEF equals the 2.1 release build's; own checks pass
release_2_2_metal,signoff,1.453,0,0.0892,0,0,677969,fresh clone of 179055c beside the locked limits with an empty HOME: make clean; make -j2 signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS acq_core_metal (32) as a release; lock; record 32/32; frozen 9/9; faults 11/11; own checks pass; 31 min 52 s
release_2_2_deep,signoff,1.968,0,0.0945,0,0,699330,same run: SIGNOFF PASS acq_core_deep (30) as a release; record 33/33; final DEF equals release 2.1's; own checks pass
ci_2_2_release,ci,,,,,,,fresh clone of 179055c with an empty HOME: make ci via .ci/run passed for both cores and acq_core_metal (patch applied; lock/design/bench/coverage/mutants 26/30 and 18/20) in 12 min 50 s
signoff_2_1_alone_on_2_2,signoff,1.467,0,0.0977,0,0,677969,make signoff CORE=acq_core on 29fa8ae: SIGNOFF PASS acq_core (31) for release 2.1's standard core alone; own checks pass; 29 min
trees_std_2_1_rtl,final,1.464,0,0.124,0,,,trial of the kept trees on the 2.1 RTL (post-global-placement build only): core reset 4 levels 269 buffers widest 94.4 um; tree report PASS
trees_deep_global_only,final,,,,0,,,deep core with trees on the global placement only: bottom groups 116.7 um (core reset) and 274.7 um (scan_en) after legalization; cut again on the legal placement
signoff_3_0_trial,signoff,1.386,0,0.0787,0,0,699830,trial sign-off of both 3.0 cores on 2f060e5: all but goals pass; clock skew 0.1005/port 0.0606 (standard) and 0.1058 (deep); runs/clock_skew_3_0.rst
skew_3_0_global_only,eco,,,,,,,standard core with trees on the global placement only: trim 126.9 -> 103.8 ps slow
skew_3_0_cut_after_repair,signoff,,,,,,,trees cut after the placed repair: standard trim 99.4 -> 87.4 ps, sign-off skew 0.0925 port 0.0477; deep 149.0 -> 109.4 ps, sign-off 0.1142; kept
skew_3_0_deep_spacing,eco,,,,,,,deep core with the 500 um buffer spacing: 104.9 ps after trim (cut before repair), 173.9 ps before trim (cut after); not kept
skew_3_0_trim_search,eco,,,,,,,trim with port-register candidates, 128 leaves a side and 4000 trials, or an outer-tenth score: 98.3 to 106.7 ps; not kept
record_3_0_first,signoff,1.366,0,0.0929,0,0,699235,make clean; make -j2 signoff --record on 28383a0: SIGNOFF PASS acq_core (30); acq_core_deep OPEN (clock skew 0.114); deep strict antenna 181.7 at a clock buffer rerouted by the hold repair; margin added there
record_3_0,signoff,1.345,0,0.1046,0,0,683348,make clean; make -j2 signoff --record on 0a2883b: SIGNOFF PASS acq_core (30); every own check passes; strict antenna 173.2; 35 min 49 s
record_3_0_deep,signoff,1.366,0,0.0929,0,0,699235,same run: SIGNOFF OPEN acq_core_deep (29 passed; open goals: clock skew 0.114 in signoff/pending); every own check passes; strict antenna 175.4
release_3_0,signoff,1.345,0,0.1046,0,0,683348,fresh clone of 1d314c5 with an empty HOME: make clean; make -j2 signoff --release: SIGNOFF PASS acq_core (31) as a release; lock and record 32/32; own checks pass; final DEF equals the record's; 29 min 7 s
release_3_0_deep,signoff,1.366,0,0.0929,0,0,699235,same run: SIGNOFF FAIL acq_core_deep (30 passed; goals: clock skew 0.114 open in signoff/pending); record 33/33; own checks pass; not signed off
antenna_kit_3_0,antenna,,,,,,,make antenna-kit on the record layouts: no marker on either core
ci_3_0_release,ci,,,,,,,fresh clone of 1d314c5 with an empty HOME: .ci/run (make ci for both cores, with test-trees) passed in 10 min 40 s
trace_3_0_noise,eco,,,,,,,3.0 flow at density 0.615 (noise build): before the trim 107.8 ps (std) and 171.1 ps (deep) against 99.4 and 149.0; runs/clock_tree_3_1.rst
trace_3_0_trees_not_kept,eco,,,,,,,3.0 netlist with the trees not kept (v2.1 scan_stitch/drop_guides/place_repair): before the trim 139.7 ps (std) and 130.4 ps (deep); trees not the cause
trace_3_0_gates_firm,eco,,,,,,,clock gates FIRM before the tree builder: builder skew 66.4 ps (deep) but 135.5 ps (deep) and 170.0 ps (std) before the trim; not kept
trace_3_0_builder_slow_rules,eco,,,,,,,builder reads the kit's rules scaled by 1.12: 106.4 ps (deep) and 138.7 ps (std) before the trim; not kept
trace_3_0_extraction,signoff clocks,,,,,,,3.0 final layouts: the two timers agree within 1 ps on one SPEF; the flow's and sign-off's extractions read the deep core's branches 11 to 44 ps apart
trim_3_1_variants,eco,,,,,,,trim variants on routed 3.0-flow layouts: ends counted 150.4 -> 86.7 ps (deep); bulk round then ends 77.9 ps; register moves dropped; runs/clock_tree_3_1.rst
slew_3_1_trial,eco,,,,,,,builder -max_slew 0.06: builder skew 59 ps; before the trim 91.3 (deep) and 97.5 (std) at density 0.62, 130.9 and 95.4 at 0.615 (old extraction)
passes_3_1_first,eco,,,,,,,routed stage in three trimming passes: deep check FAIL (written 70.3 ps against the trim's 63.6, +6.7 ps); last pass made measure-only
record_3_1_spoiled,signoff,1.394,0,0.0892,0,,684952,make clean; make -j2 signoff --record on 48ecaf4: drc and lvs found no GDS because the trim was edited during the run and the own checks rebuilt the routed stage; all else passed (std setup +1.394 hold +0.089; deep +1.060 +0.100); not a record
record_3_1,signoff,1.429,0,0.1000,0,0,685045,make clean; make -j2 signoff SIGNOFF_FLAGS=--record on 993d5cb: SIGNOFF PASS acq_core (30); every own check passes; clock skew 0.0771 port 0.0404; power 27.27 mW; 61 min 29 s
record_3_1_deep,signoff,1.071,0,0.0968,0,0,698600,same run: SIGNOFF PASS acq_core_deep (30); every own check passes; clock skew 0.0603 port 0.0299; power 27.18 mW
robust_3_1_deep_061,signoff clocks,,,,,,,deep at density 0.61: before the trim 84.0 ps, written 61.7 ps, sign-off clock skew 0.0591 ns
robust_3_1_deep_063,signoff clocks,,,,,,,deep at density 0.63: before the trim 162.1 ps, written 95.9 ps, sign-off 0.0912 ns (over the 0.090 target); 0.1037 ns with the trim of 48ecaf4
robust_3_1_deep_id,signoff clocks,,,,,,,deep with ID 0x4B46_0184: before the trim 124.3 ps, written 80.7 ps (typ 82.1), sign-off 0.0778 ns
robust_3_1_std_id,place,,,,,,,std with ID 0x4B46_0104: stopped in placement, core_reset_buffer_4_0 slew 0.502 ns at buf_16 against the tree builder's 0.5 ns
robust_3_1_std_061,signoff clocks,,,,,,,std at density 0.61: before the trim 116.6 ps, written 86.4 ps, sign-off clock skew 0.0822 ns
robust_3_1_std_063,signoff clocks,,,,,,,std at density 0.63: before the trim 97.8 ps, written 66.6 ps, sign-off 0.0635 ns
robust_3_1_std_id2,signoff clocks,,,,,,,std with ID 0x4B46_0105: before the trim 103.8 ps, written 82.7 ps, sign-off 0.0791 ns
release_3_1,signoff,1.429,0,0.1000,0,0,685045,fresh clone of 3a3db5f beside the locked limits with an empty HOME: make clean; make -j2 signoff --release: SIGNOFF PASS acq_core (31) as a release; lock and record 32/32; own checks pass; final DEF equals the record's; 53 min 41 s
release_3_1_deep,signoff,1.071,0,0.0968,0,0,698600,same run: SIGNOFF PASS acq_core_deep (31) as a release; record 33/33; final DEF equals the record's; own checks pass
antenna_kit_3_1,antenna,,,,,,,make antenna-kit on the 3.1 record layouts: no marker on either core
ci_3_1_release,ci,,,,,,,fresh clone of 3a3db5f with an empty HOME: .ci/run (make ci for both cores) passed in 11 min 15 s
fast_synthesis_4_0,synthesis,-1.044,,,,,503699,acq_core_fast at 7.76 ns: 29784 cells and 5614 registers (synthesis's report; sign-off size 29779); slack before repair with ideal clocks; trial die 2075.52 x 1383.48 um at 53%
fast_grt_first_4_0,global route,,,,3,,,acq_core_fast: global route stopped on 1 to 3 Metal2 gcell edges over the kept-back capacity at densities 0.62 and 0.61; Metal2 kept back 60% on the fast grade since
fast_trial_4_0,placement,-0.623,-50.106,,,,,acq_core_fast at f8af3f3: 96 endpoints below zero all on the ring read; make classes-placed; runs/fast_trial_4_0.rst
fast_first_pass_try_4_0,signoff,-0.494,,0.089,0,0,682594,acq_core_fast with the core reset tree at 704 of 1163 loads: SIGNOFF FAIL on slack mutants (25 of 30) and record; goals passed (33.50 mW; skew 0.077 ns)
fast_first_pass_4_0,signoff,-0.522,-45.29,0.0921,0,0,686721,acq_core_fast at f8af3f3 with the bench of b0010b1: SIGNOFF FAIL on slack alone (ring read; in signoff/pending); 34.55 mW; skew 0.060 ns; port skew 0.029 ns; own checks pass; runs/fast_first_pass_4_0.rst
eq_103_4_0,final,,,,,,,acq_core and acq_core_deep built at f8af3f3: final DEFs equal byte for byte to the 3.1 record run's
ci_4_0_part1,ci,,,,,,,fresh clone of b0010b1 with an empty HOME: .ci/run (make ci for the three levels) passed in 15 min 19 s
fast_signoff_open_4_0,signoff,-0.522,-45.29,0.0921,0,0,686721,make signoff CORE=acq_core_fast at 303e4a8 in the working tree: same final DEF as the first pass; SIGNOFF OPEN (30 passed; open: slack); lock passed; record 32 of 32; kit antenna deck no marker
ci_4_0_part1_final,ci,,,,,,,fresh clone of 7a32d7e with an empty HOME on an idle machine: .ci/run (make ci for the three levels) passed in 13 min 28 s
netlists_103_4_0_part2,synthesis,,,,,,,acq_core and acq_core_deep at 2d7e059 (parameters at their defaults): netlists equal byte for byte to 3.1's; runs/fast_rtl_4_0.rst
mutants_4_0_part2,mutants,,,,,,,sign-off mutants at 440fe5c: acq_core 26 of 30 and 18 of 20; acq_core_deep 27 of 30 and 18 of 20 (both as in 3.1); acq_core_fast 27 of 30 and 18 of 20; survivors traced and in signoff/pending
fast_loss_trace_4_0,analysis,,,,,,,placement-to-final loss on the first pass (f8af3f3) traced for four classes: mostly the repair behind the clock tree sizing 1491 cells down; runs/fast_loss_4_0.rst
fast_rtl_build_a_4_0,final,0.244,0,,,,,RTL 2d7e059 with release 3.1's repairs on the derived outline: every class but the SRAM reads at +0.349 ns or more (lane multiply); runs/fast_rtl_4_0.rst
fast_rtl_build_b_4_0,final,0.330,0,,,,,with the fast grade's setup repairs (d6a69a5): every class but the SRAM reads at +0.475 ns or more; RTL frozen at 2d7e059; runs/fast_rtl_4_0.rst
fast_frozen_first_pass_4_0,signoff,0.333,0,0.1044,0,0,690256,acq_core_fast at f041fe8 on the fixed outline (final DEF equal to build B's): SIGNOFF PASS (30 passed); 33.50 mW; skew 0.069 ns; port skew 0.036 ns; own checks pass; runs/fast_frozen_first_pass_4_0.rst
std_frozen_first_pass_4_0,signoff,1.429,0,0.0999,0,0,685045,acq_core at f041fe8: final DEF equal to 3.1's byte for byte; SIGNOFF PASS (31 passed); record 32 of 32; own checks pass
deep_frozen_first_pass_4_0,signoff,1.071,0,0.0968,0,0,698600,acq_core_deep at f041fe8: final DEF equal to 3.1's byte for byte; SIGNOFF PASS (31 passed); record 33 of 33; own checks pass
ci_4_0_part2,ci,,,,,,,fresh clone of 30a7deb with an empty HOME on an idle machine: .ci/run (make ci for the three levels) passed in 14 min 8 s
reset_checks_before_4_0,signoff,,,,,,,the three layouts of ecb1dd4 timed with the new removal guard on the constraints of ecb1dd4: FAIL on each level with 40 ends of rst_n at pclk registers untimed; the guard of ecb1dd4 passed them; runs/reset_checks_4_0.rst
std_reset_checks_4_0,signoff,1.429,0,0.0999,0,0,685045,acq_core at bf00d1b (final DEF equal to 3.1's): removal guard every end timed (+0.113 ns fast); make signoff FAIL on record alone (excepted_endpoints 388 for 428); with --record SIGNOFF PASS (30 passed); own checks pass with XCHECK PASS
deep_reset_checks_4_0,signoff,1.071,0,0.0968,0,0,698600,acq_core_deep at bf00d1b (final DEF equal to 3.1's): removal guard every end timed (+0.169 ns fast); make signoff FAIL on record alone (772 for 812); with --record SIGNOFF PASS (30 passed); own checks pass with XCHECK PASS
fast_reset_checks_4_0,signoff,0.333,0,0.1044,0,0,690256,acq_core_fast at bf00d1b (final DEF equal to build B's): removal guard every end timed (+0.109 ns fast); make signoff FAIL on record alone (772 for 812); with --record SIGNOFF PASS (30 passed); own checks pass with XCHECK PASS
ci_4_0_reset_checks,ci,,,,,,,fresh clone of ae3923d with an empty HOME on an idle machine: .ci/run (make ci for the three levels with make xcheck) passed in 13 min 57 s
