run,level,rtl_commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
sizing_80,hdpc_slice,a6aa4ac,synthesis,,,,,,3558,26775,first synthesis at MUL_OCTETS 80 (3019 flops)
sizing_40,hdpc_slice,a6aa4ac,synthesis,,,,,,,18627,same RTL with MUL_OCTETS 40 (2132 flops); 80 is nearer 24000
slice_trial_1,hdpc_slice,a6aa4ac,detailed placement,117.3,0,,0,,20832,26326,outline 103.680 x 207.360; early sign-off failed sdc (clock driver and scan budgets)
slice_trial_2,hdpc_slice,291c7ea,detailed placement,94.2,0,-0.3,0,,20832,26923,same outline; fill 51.0% below the 54% target
slice_trial_3,hdpc_slice,291c7ea,detailed placement,132.7,0,-0.3,0,,19276,26888,outline 100.224 x 198.720; fill 55.1%; WNS 95.6 with global-route parasitics; early sign-off PARTIAL with no failure
slice_trial_4,hdpc_slice,f6b05e9,detailed placement,132.7,0,-0.3,0,,19276,27433,rebuilt on a new machine; synthesis now 27433 cells; same placed figures as slice_trial_3
slice_cts_1,hdpc_slice,f6b05e9,clock tree repair,,,,,,,,stopped: gated branches 20 to 80 ps early; 5745 hold endpoints; RSZ-0060 after 5995 hold buffers
slice_cts_2,hdpc_slice,f6b05e9,clock tree repair,22.9,0,4.3,,,19276,32905,gated branches delayed at their gates (10 buffers); 5521 hold buffers; fill 57.7%; views at SS 315.9 ps and FF 190.5 ps insertion
top_trial_6,hdpc_top,f6b05e9,detailed placement,27.1,0,,,,201016,22186,die area; partition views from slice_cts_2 with their insertion taken off the partition clock pins; worst path inside the sequencer; spine cells at synthesis
top_route_1,hdpc_top,f6b05e9,clock tree repair,-290.8,-42903.0,9.4,,,,,late leaves hung on their nearest branch; hold repair allowed to spend setup: 5702 hold buffers (RSZ-0032) and setup from -10.9 to -290.8 after legalisation
top_route_2,hdpc_top,f6b05e9,global route,-178.2,-14615.5,-33.2,9799,,,,timing after the tree repair with hold repair keeping setup (5750 hold buffers); global route stopped with GRT-0116 at adjustment 0.25; overflow in the south strip at the stream ports
top_route_3,hdpc_top,f6b05e9,detailed route,-43.8,-3502.9,-21.9,0,6574,201016,31581,late leaves on own buffers; timing at global-route repair; 5497 hold buffers; detailed route stopped after round 2 (13937 then 6912 then 6574 markers); GDS merged with the partition's 6_final.gds; spine cells after global route
slice_route_1,hdpc_slice,f6b05e9,detailed route,-6.1,,-8.5,0,2,19276,34966,first whole sign-off (slice_signoff_1); 2 M4 spacing markers at abutting SRAMs; drop 0.69%; 116 pins over the slew limit
slice_route_2,hdpc_slice,f6b05e9,detailed route,22.0,0,-12.6,0,0,19276,34421,macro gap and M5 straps at 2.7 um; sign-off OPEN (slice_signoff_2): slack and electrical open; drop 0.37%; 146 pins over the slew limit; ECO stopped with DRT-1231
slice_eco_1,hdpc_slice,f6b05e9,ECO,22.0,0,10.0,,,19276,,stopped: repair_design saw 13 slew nets on wire-load estimates; killed for the sizing step
slice_eco_2,hdpc_slice,f6b05e9,ECO detailed route,,,,,311,19276,,DRT-1231 at u_lanes/g_pivot[0].pivot_row[628] SI in iteration 2; second detailed_route in the same session stalled at 311 violations
slice_eco_3,hdpc_slice,f6b05e9,ECO detailed route,22.5,0,9.8,0,0,19276,34943,"18 drivers sized and 3 nets split for slew; 513 hold buffers; DRT-1231 net routed again in a fresh session; 0 violations after 5 iterations; sign-off PASS (slice_signoff_4, slice_signoff_5)"
top_route_4,hdpc_top,f6b05e9,detailed route,5.0,0,9.6,0,0,205077,27786,south strip 43.2 um; HB hold cells (1684 hold buffers); late leaves from +30 ps; partition views from 6_final; timing at global route; 0 router violations after 5 iterations
top_route_5,hdpc_top,4a7c7f9,detailed route,-47.1,-196.1,-39.4,0,0,205077,32052,fsm_encoding none on cross_kind; scan_out gated by scan_en; grid M7 0.8 and M8/M9 2.0 um; global-route margins setup 60 hold 25 slew 30%; 5919 hold buffers; timing at global route; 0 router violations after 5 iterations
top_signoff_1,hdpc_top,f6b05e9,sign-off,-102.6,,-26.2,,0,205077,27786,whole run on top_route_4: SIGNOFF FAIL (stale pending rows); open structure crossings macros ir slack clocks electrical levels record
slice_signoff_5,hdpc_slice,4a7c7f9,sign-off,22.5,0,9.8,0,0,19276,34943,whole run on 7_eco after the top's RTL changes (the bench reads the whole RTL): SIGNOFF PASS; recorded in runs/signoff.csv
top_signoff_2,hdpc_top,4a7c7f9,sign-off,-48.9,-175.2,-43.4,,43,205077,32052,whole run on top_route_5: SIGNOFF FAIL on drc (M7.W.2 on 0.8 um M7 straps); open slack clocks electrical; IR 1.53/1.83%; recorded in runs/signoff.csv
top_route_6,hdpc_top,4a7c7f9,detailed route,-24.6,-130.4,6.3,0,0,205077,,M7 straps 0.6 um every 8.1 um; global-route setup repair keeps buffers and hold margin 10 ps (1945 hold cells); timing at global route; 0 router violations after 5 iterations
top_eco_1,hdpc_top,4a7c7f9,ECO detailed route,-275.8,,-6.9,,0,205077,,first top ECO on top_route_6 with its SPEF: HB1xp67 cells taken by repair_design as long-wire buffers (821.6 ps slew at beat_taken); timing on the extracted wires after the ECO
top_signoff_3,hdpc_top,4a7c7f9,sign-off,-276.8,,-6.9,,0,205077,,whole run on top_eco_1 (not recorded): drc passes (0 judged markers) and IR 1.90/1.40%; slack clocks electrical open
top_route_7,hdpc_top,4a7c7f9,detailed route,-70.8,-1034.7,-3.9,0,0,205077,,clock nets split to 40 um (leaves) and 80 um (branches): 78 leaf and 22 branch buffers; 2082 hold cells; timing at global route; 0 router violations after 7 iterations
top_eco_2,hdpc_top,4a7c7f9,ECO detailed route,-57.1,,10.0,,0,205077,,first run killed for memory beside a sign-off run; second run clean; repair_design's BUFx2 long-wire buffers made 701 endpoints miss setup; extracted timing
top_eco_3,hdpc_top,4a7c7f9,ECO detailed route,-26.2,,10.0,,0,205077,28414,no repair_design and no setup buffering; 118 Vt swaps and 107 hold buffers; 11 stream endpoints miss setup; extracted timing; cells without taps and fill (2189 hold cells)
top_signoff_4,hdpc_top,4a7c7f9,sign-off,-28.0,-155.1,10.0,,0,205077,28414,whole run on top_eco_3: SIGNOFF OPEN on slack alone (11 stream endpoints); drc clocks electrical ir pass; clock slew 34.7 ps; IR 1.90%; recorded in runs/signoff.csv
top_eco_4,hdpc_top,4a7c7f9,ECO detailed route,15.4,0.0,10.0,,0,205077,28420,second ECO (eco_paths.tcl) on top_eco_3's extracted wires: net11862 (62 loads) split into four groups; 33 hold cells a size down; 6 Vt swaps and 1 upsize; 2 hold buffers; 92 nets rerouted clean; extracted timing with both corners loaded
top_signoff_5,hdpc_top,4a7c7f9,sign-off,15.4,0.0,9.2,,0,205077,28420,whole run on top_eco_4: SIGNOFF PASS (29 groups); setup +15.4 ps at SS and hold +9.2 ps at FF in both modes; clock slew 34.6 ps; IR 1.90/1.40%; 406.9 mW; recorded in runs/signoff.csv
top_eco_5,hdpc_top,4a7c7f9,ECO detailed route,13.6,0.0,10.0,,0,205077,28437,second ECO run again from top_eco_3 with 20 ps of hold on the stream inputs: the same split and hold-cell steps plus 17 delay cells; 125 nets rerouted clean; extracted timing with both corners loaded; flat timing passes (setup +10.2 ps; hold +9.2 ps at FF)
top_signoff_6,hdpc_top,4a7c7f9,sign-off,15.2,0.0,10.0,,0,205077,28437,whole run on top_eco_5: SIGNOFF PASS (29 groups); setup +15.2 ps at SS and hold +10.0 ps at FF in both modes; clock slew 34.7 ps; IR 1.90/1.40%; 406.9 mW; recorded in runs/signoff.csv
flat_rebudget_input,both,4a7c7f9,flat timing,15.2,,9.2,,,205077,,flat timing with port legs on top_eco_5 and the partition's 7_eco: func SS and FF pass; the legs per pin are the rebudget's input (runs/rebudget.rst); shift runs read the scan legs and failed only on the legs script's own rule for ungated groups (fixed after)
slice_rebudget_1,hdpc_slice,4a7c7f9,global route,-256.6,-864.2,-16.5,0,,19276,,first rebudget with negative minima: hold repair at global route put 7 more buffers on ul_hold's shared net; SRAM enables miss setup; stopped before detailed route
slice_route_3,hdpc_slice,4a7c7f9,detailed route,-99.6,-238.7,-3.7,0,0,19276,,rebudgeted partition (minima 0 or 50): global route leaves the four SRAM enables behind ul_hold -26 to -99.6 ps after the tree stage's hold cells; extracted -108.7 ps before the ECO; 0 router violations
slice_eco_4,hdpc_slice,4a7c7f9,ECO detailed route,13.4,0,10.0,,0,19276,35342,ECO with hold cells taken off setup-failing paths (3 cells on the ul_hold net); 10 slew buffers; 199 hold buffers; two DRT-1231 pins routed again in fresh sessions; estimated timing
slice_signoff_6,hdpc_slice,4a7c7f9,sign-off,9.6,0,7.3,0,0,19276,35342,whole run on the rebudgeted partition's 7_eco: SIGNOFF PASS; setup +9.6 ps at SS on ul_hold to the SRAM enables; hold +7.25 ps at FF; IR 0.374%; 49.2 mW; recorded in runs/signoff.csv
top_route_8,hdpc_top,5a6812a,detailed route,9.1,0,-5.1,0,0,205077,,top on the rebudgeted partition (view insertion 319.2 ps at SS) and the two spine core chains of 2500; global route -0.7 ps setup after repair; extracted figures before the ECO; 0 router violations
top_eco_6,hdpc_top,5a6812a,ECO detailed route,7.6,0,7.6,,0,205077,,first ECO: 13 slew drivers sized and 2 nets split; 2 clock leaves split; two DRT-1231 pins routed again in fresh sessions; extracted figures; one pin left at 324.2 ps of slew against 320
top_eco_7,hdpc_top,5a6812a,ECO detailed route,24.3,0,10.0,,0,205077,28159,second ECO with slew sizing of the first ECO's leftover (one driver); 38 stream delay cells; estimated figures; 1861 hold cells; a first run without the slew step was stopped before sign-off
flat_after_1,both,5a6812a,flat timing,23.4,,-9.7,,,205077,,flat timing on top_eco_7 and slice_signoff_6: func setup passes (+23.4 ps); hold at FF -9.7 ps through u_slice_1/ld_* (late partition clock behind an 88 um clock wire); FLAT TIMING FAIL; shift runs stopped for memory
top_signoff_7,hdpc_top,5a6812a,sign-off,23.4,0,9.9,,0,205077,28159,"whole run on top_eco_7 with the rebudgeted partition (slice_signoff_6): SIGNOFF PASS (30 groups, rebuilt views included); hold +9.9 ps at FF in both modes; clock slew 35.1 ps; port skew 38.1 ps; IR 1.90%; 408.2 mW; recorded in runs/signoff.csv"
top_eco_8,hdpc_top,5a6812a,ECO detailed route,24.3,0,10.0,,0,205077,,second ECO again from top_eco_6's database with the two partition clock drivers moved to their pins (101.6 and 101.3 um); a first run was killed for memory beside a sign-off and flat timing; estimated figures
flat_after_2,both,5a6812a,flat timing,23.6,,8.0,,,205077,,"flat timing on top_eco_8 and slice_signoff_6: func SS and FF pass (hold +8.0 ps at FF, least group +10.1 ps); legs within the new maxima but u_slice_6/7 cmd at 564.4 ps against 550"
flat_after_3,both,5a6812a,flat timing,23.6,,8.0,,,205077,,flat timing shift runs on top_eco_8 complete the set: FLAT TIMING PASS in all four runs (shift setup +234.0 ps at SS; hold +8.0 ps at FF)
top_signoff_8,hdpc_top,5a6812a,sign-off,23.6,0,10.0,,0,205077,28159,whole run on top_eco_8 (clock drivers moved to u_slice_1 and u_slice_7): SIGNOFF PASS; hold +10.0 ps at FF in both modes; scan shift passes all eleven chains on its netlist; recorded in runs/signoff.csv
release_probe_slice,hdpc_slice,4a7c7f9,sign-off,9.6,0,7.3,,0,19276,35342,signoff run --release on slice_signoff_6's database before the rebuild: SIGNOFF PASS
release_probe_top,hdpc_top,5a6812a,sign-off,23.6,0,10.0,,0,205077,28159,signoff run --release on top_eco_8 with the views then committed: SIGNOFF PASS in 5354 s at -j 6
release_slice_1,hdpc_slice,4a7c7f9,ECO detailed route,26.2,0,10.0,,0,19276,35632,"clean rebuild of commit 881c462 (make -k -j2 signoff): global route -90.3 ps before repair; detailed placement mirrored 9454 instances against 9453 before, so the layout differs from slice_signoff_6; estimated figures"
release_slice_signoff,hdpc_slice,4a7c7f9,sign-off,19.0,0,9.5,0,0,19276,35632,whole run in the rebuild: SIGNOFF PASS; IR 0.374%; 49.3 mW; view insertion 317.1/236.3/191.0 ps; recorded in runs/signoff.csv
release_slice_release,hdpc_slice,4a7c7f9,sign-off,19.0,0,9.5,0,0,19276,35632,signoff run --release on release_slice_1 with the lock compared: SIGNOFF PASS
release_top_1,hdpc_top,5a6812a,ECO detailed route,12.7,0,10.0,,0,205077,,top of the clean rebuild on release_slice_1's views: global route +1.5 ps after repair; no partition clock driver moved; estimated figures
release_top_signoff,hdpc_top,5a6812a,sign-off,8.7,0,10.0,,0,205077,27938,whole run on release_top_1: SIGNOFF FAIL on clocks only (port skew 51.1 ps at SS against 50 on two load-chain registers); IR 1.91%; 409.0 mW
release_scan,both,5a6812a,scan shift,,,,,,,,scan shift in the rebuild: partition 8 chains and top 11 chains (release_top_1's netlist) pass; 27 s and 3463 s
release_top_2,hdpc_top,5a6812a,sign-off,-49.8,,10.0,,,205077,,"second ECO with the port skew step ahead of hold repair: clocks passes; setup -49.8 ps at SS from m_axis_tready through a new HB4xp67 on a 36-load net; its whole sign-off also failed routing's rule check, whose openroad was killed (-9) for memory while the next ECO's detailed route ran beside it"
release_top_3,hdpc_top,5a6812a,sign-off,8.7,,10.0,,,205077,,second ECO with the port skew step after hold repair (4 clock buffers; 1 and 57 delay cells as in release_top_1); partial sign-off (parasitics slack clocks electrical) passes: port skew 33.7 ps; worst slew 319.8 ps; the rest not run
release_slice_2,hdpc_slice,4a7c7f9,sign-off,-3.3,-3.3,7.6,0,0,19276,35264,second clean rebuild (commit dced7e6; make -k -j2 signoff) built the partition in 78 min; ECO estimate +5.7 ps setup; whole run SIGNOFF FAIL on slack only: ul_hold to an SRAM ce_in at SS (1 of 7260 endpoints); IR 0.374%; 49.2 mW; the rebuild was stopped in the top's detailed route
eco_margin_15,hdpc_slice,4a7c7f9,sign-off,9.3,0,7.6,0,0,19276,,release_slice_2's routed database through the ECO with a 15 ps setup margin in setup and hold repair (2 endpoints swapped in Vt; 138 hold buffers as before): estimate +17.0 ps; partial sign-off (parasitics slack electrical clocks) passes
ci_three_jobs,both,4a7c7f9,CI,,,,,,,,.ci/run with make -j3 --output-sync=target test in a clean clone of dced7e6 with an empty HOME: passed in 968 s beside the rebuild (one job at a time took 1335 s at 23b352f)
release_slice_3,hdpc_slice,4a7c7f9,ECO detailed route,18.3,0,10.0,,0,19276,35840,third clean rebuild (commit 593230d; make -k -j2 signoff) built the partition in 67 min: global route -143.8 ps before the ECO; 5 hold cells taken off setup-failing paths; no setup repair needed at a 15 ps margin; 229 hold buffers; the ECO's detailed route stopped once on a pin without access (DRT-1231) and ran again; estimated figures
release_slice_3_signoff,hdpc_slice,4a7c7f9,sign-off,4.0,0,0.4,0,0,19276,35840,whole run in the third rebuild: SIGNOFF PASS; setup at SS on ul_hold to an SRAM ce_in; hold at FF on u_load staging[36] to an SRAM wd_in; IR 0.374%; 49.3 mW; view insertion 320.1/239.2/193.7 ps; recorded in runs/signoff.csv
release_slice_3_release,hdpc_slice,4a7c7f9,sign-off,4.0,0,0.4,0,0,19276,35840,signoff run --release on release_slice_3 with the lock compared: SIGNOFF PASS (record within its tolerance; 1158 s at -j 4)
release_top_4,hdpc_top,5a6812a,ECO detailed route,13.2,0,10.0,,0,205077,,"top of the third clean rebuild (commit 593230d) on release_slice_3's views, built in 89 min: global route -49.4 ps after repair; first ECO estimate +5.2 ps and -58.6 ps on its extracted wires; second ECO buffered 1 port register's clock and padded 5 endpoints; estimated figures"
release_top_4_signoff,hdpc_top,5a6812a,sign-off,13.3,0,10.0,,0,205077,28735,whole run on release_top_4: SIGNOFF FAIL on electrical only (15 pins over the slew limit at SS behind HB4xp67 hold cells of the first ECO; worst 378.9 ps against 320); port skew 44.6 ps; IR 1.91%; 409.3 mW
release_scan_3,both,5a6812a,scan shift,,,,,,,,scan shift in the third rebuild: all 11 top chains on release_top_4's netlist pass (3327 s); partition chains pass
release_flat_3,both,5a6812a,flat timing,13.3,,0.4,,,,,flat timing of release_top_4 with release_slice_3 in all eight copies: FLAT TIMING PASS in both modes (setup +13.3 ps at SS; hold +14.2 ps at SS and +0.4 ps at FF inside the partition on staging to an SRAM wd_in; least partition pin group +11.6 ps hold at FF); stopped inside make for memory and run one run at a time (flat-run-X then flat-summary); legs over budget: cmd 565.9 (550) ld 560.4 (540) ul_in 506.5 (420) ul_out 751.7 (480)
eco_slew_1,hdpc_top,5a6812a,sign-off,12.1,0,10.0,,,205077,,"release_top_4's first-ECO database through the second ECO of 37d7e75 (a repeater on each of the 10 nets over 320 ps behind hold cells): partial sign-off (parasitics slack clocks electrical) fails electrical with 2 pins over at SS (hold16400/Y 323.7 ps and its load 324.5 ps, a net the ECO had not read over 320); port skew 44.6 ps"
eco_slew_2,hdpc_top,5a6812a,sign-off,11.4,0,7.3,,,205077,,"as eco_slew_1 with both slew steps working to 300 ps (66 drivers sized up, 54 nets given repeaters): electrical fails with 4 pins over at SS, the worst 655.7 ps at the input of one of the new repeaters; not committed; found later: that repeater stood at the centre of a tie cell's twelve slice_id loads 413 um from the tie cell; a net reached only because the design limit applies to partition pins and ports while library pins keep their Liberty limit"
hold_move,hdpc_top,5a6812a,sign-off,13.5,0,10.0,,,205077,,release_top_4's routed database through both ECOs with each new hold cell moved to the centre of its loads (first ECO: 113 of 377 moved): before the second ECO setup +0.2 ps (-48.6 in release_top_4) and no pin over the slew limit; partial sign-off (parasitics slack clocks electrical) passes: setup +13.5 ps at SS; hold +10.0 ps at FF; port skew 44.4 ps; clock slew 33.9 ps; worst slew 319.6 ps against 320 on a BUFx2 driving 118 um
slew_margin,hdpc_top,5a6812a,sign-off,13.5,0,10.0,,,205077,,hold_move's first ECO through a second ECO whose sizing step also sized up the driver of each pin over 310 ps (6 found; 5 sized): partial sign-off fails electrical with _22715_/A at 335.0 ps (an inverter 155 um from its BUFx4f driver); not committed
release_slice_4,hdpc_slice,5a6812a,route,-211.5,,,,,19917,,fourth clean rebuild (clone of c4eb559 with an empty build): partition flow to 6_final in 71 min (global route -197.7 ps after repair); its ECO stopped on a hold cell name the database did not hold; fixed in f00e23a and make run again in the same build from the ECO: ECO estimate +16.3 ps setup and +10.0 ps hold; 331 hold buffers; view insertion 326.3 ps at SS
release_slice_4_signoff,hdpc_slice,5a6812a,sign-off,2.2,0,7.7,,0,19917,37190,whole sign-off of release_slice_4 (--record): SIGNOFF FAIL on clocks (86.7 ps at TT on 4 registers of one u_lanes symbol_clk leaf against 60) and electrical (2 pins at 323.0 ps at SS behind a BUFx2; 13 pins at 321.3 ps at FF behind a BUFx16f_R); every other check passed: IR 0.374%; 49.8 mW
slice_eco_fix,hdpc_slice,5a6812a,sign-off,19.8,,-15.1,,,19917,,release_slice_4's routed database through an ECO that also split each clock leaf with a register pin over 60 ps at SS (5 leaves) and sized up the driver of each pin over 310 ps (24 drivers): partial sign-off fails clocks (63.1 ps at TT) and electrical (1 pin at 322.4 ps) and slack (hold -15.1 ps at FF on the split leaf); not committed
cts_cluster,hdpc_slice,5a6812a,sign-off,12.8,,8.4,,,19917,,whole partition flow from an empty build (b651fc5) with leaves of at most 10 registers within 30 um (-sink_clustering_size 10 -sink_clustering_max_diameter 30) in 65 min: global route -3.3 ps after repair (-197.7 in release_slice_4); 764 clock buffers made against 518; 918 hold buffers against 331; ECO estimate +15.2 ps; partial sign-off (parasitics slack clocks electrical) passes: setup +12.8 ps at SS; hold +8.4 ps at FF; clock slew 40.8 ps; clock skew 69.5 ps; port skew 25.0 ps; worst slew 301.0 ps; view insertion 328.7 ps at SS
release_top_5,hdpc_top,5a6812a,route,18.0,0,10.0,,,205077,28568,fourth clean rebuild's top on release_slice_4's views with b651fc5 (clone fast-forwarded before the first ECO): global route -23.9 ps after repair; first ECO moved 57 new hold cells to their loads and its detailed route ran three times (DRT-1231 twice); second ECO read +8.7 ps setup and no slew violator on the first one's wires; port skew step buffered 19 registers; second ECO killed once for memory and run again alone; estimate +18.0 ps setup and +10.0 ps hold
release_top_5_signoff,hdpc_top,5a6812a,sign-off,18.0,0,6.7,,0,205077,28568,whole sign-off of release_top_5 by hand without --record (68 min on 6 threads): SIGNOFF FAIL on rebuilt (committed views are release_slice_3's) and levels (the partition failed) only; electrical passes with worst slew 315.1 ps; port skew 45.0 ps; clock slew 35.3 ps; IR 1.93%; 412.7 mW; DRC LVS and routing clean
ci_c1b29c3,both,5a6812a,CI,,,,,,,,.ci/run with make -j3 --output-sync=target test in a clean clone of c1b29c3 (smaller partition tree leaves) with an empty HOME: passed in 705 s
release_slice_5,hdpc_slice,5a6812a,route,21.0,0,10.0,,,19917,,fifth clean rebuild (8e648b7) partition flow in 69 min: after the tree +12.1 ps; global route -47.5 ps after repair; -40.1 ps setup and -11.8 ps hold on the routed wires; ECO estimate +21.0 ps setup and +10.0 ps hold with 11 repair_design buffers and 255 hold buffers; view insertion 327.4 ps SS; views committed in 019a4a0
release_slice_5_signoff,hdpc_slice,5a6812a,sign-off,-17.0,-157,-2.7,,0,19917,,whole sign-off of release_slice_5 (--record): SIGNOFF FAIL on slack (setup -17.0 ps at SS on 16 endpoints through repair_design's load_slew11307; hold -2.7 ps at FF on one scan input) and clocks (60.7 ps at TT on u_load/staging[20] at the end of a leaf routed 90 um round the coefficient SRAMs); every other check passed
release_scan_5,both,5a6812a,scan shift,,,,,,,,fifth rebuild: the partition's 8 chains pass on release_slice_5 (21.3 s); all eleven top chains pass on release_top_6's netlist (2819 s)
release_top_6,hdpc_top,5a6812a,route,10.6,0,10.0,,,205077,,fifth rebuild's top on release_slice_5's views in 79 min: global route -3.2 ps after repair; first ECO moved 45 new hold cells to their loads; second ECO buffered 6 registers for port skew; estimate +10.6 ps setup and +10.0 ps hold
release_flat_5,both,5a6812a,flat timing,-14.9,,-5.9,,,,,flat timing of the fifth rebuild: FLAT TIMING FAIL; func SS setup -14.9 ps inside u_slice_5 (the partition's miss); func FF hold -5.9 ps on u_slice_1 ld (view +10.9 ps); both shift runs stopped for memory
eco_two_pass,hdpc_slice,5a6812a,sign-off,10.7,,9.8,,,19917,,release_slice_5's routed database through the two-pass ECO (first pass as before plus moving a clock pin over 50 ps at SS to the nearest leaf of its gated clock; extraction; second pass on extracted wires with sizing pins and Vt only and hold cells) in 31 min: partial sign-off (parasitics slack clocks electrical) passes: setup +10.7 ps at SS against an estimate of +15.6; hold +9.8 ps at FF; clock slew 28.4 ps; worst slew 304.2 ps; clock skew 77.7 ps
ci_13c2374,both,5a6812a,CI,,,,,,,,.ci/run with make -j3 --output-sync=target test in a clean clone of 13c2374 (two-pass partition ECO) with an empty HOME: passed in 720 s
release_top_6_signoff,hdpc_top,5a6812a,sign-off,8.1,0,1.1,,0,205077,,whole sign-off of release_top_6 by hand without --record (105 min on 4 threads): SIGNOFF FAIL on levels only (the partition failed); rebuilt passes; hold +5.3 ps at FF in func and +1.1 ps in shift (scan_in[4] into u_slice_0); port skew 48.2 ps; clock slew 34.4 ps; worst slew 314.4 ps; IR 1.94%; 415.2 mW; DRC LVS and routing clean
ci_8b2b174,both,5a6812a,CI,,,,,,,,.ci/run with make -j3 --output-sync=target test in a clean clone of 8b2b174 (records of the fifth rebuild) with an empty HOME: passed in 711 s
view_hold_margin,hdpc_top,5a6812a,SDC check,,,-14.1,,,,,"share of the partition's 5% derates in the hold slack at its 182 inputs on release_slice_5: up to 24.2 ps at FF and 41.2 ps at SS; top's clock edge at the partition clk pins on release_top_6: 69.1-70.4 ps SS / 46.7-47.6 TT / 35.2-36.1 FF; new top SDC (33 ps hold uncertainty at u_slice_*/clk) on release_top_6: u_slice_1/ld_row[3] hold -14.1 ps at FF (old +10.9; flat -5.9); 44 hold endpoints under 0 at FF"
ci_93faeba,both,5a6812a,CI,,,,,,,,.ci/run with make -j3 --output-sync=target test in a clean clone of 93faeba (views at the top's clock edge and the top's hold uncertainty at the views' clock pins) with an empty HOME: passed in 844 s beside the sixth rebuild's partition
release_slice_6,hdpc_slice,5a6812a,route,15.2,,10.0,,0,19917,,sixth rebuild's partition (8ff116e with 93faeba pulled in before its views) in 3 h 24 min: global route -145.5 ps after repair; first ECO pass routed 1126 nets again and moved 5 clock pins and its route left 2 M3 spacing violations between clknet_0_u_load/staging_clk and VSS; second pass run by hand with f08dd9a (that net routed again without its non-default rule): 0 violations; estimate +15.2 ps setup and +10.0 ps hold
release_slice_6_signoff,hdpc_slice,5a6812a,sign-off,15.4,0,10.0,0,0,19917,25526,whole sign-off of release_slice_6 with --record (8 min on 10 threads): SIGNOFF PASS; clock slew 39.7 ps at TT; clock skew 75.7 ps; port skew 33.1 ps; worst slew 315.5 ps at FF; IR 0.374%; 50.3 mW; scan shift 8 chains PASS
slice_clock_slew,hdpc_top,5a6812a,CTS,,,,,,,,"sixth rebuild top first run (6_final extracted): slew at u_slice_0/1/6/7 clk 264.0-300.6 ps SS and 260.2-297.7 FF (one long-wire BUFx16f 190 um away drove u_slice_0 and _1); centre four 40.6-80.6; with a BUFx2 beside each partition clock pin before balancing (938b49a) the tree stage alone on the same scan database read 80.1-80.6 ps SS and 40.4-40.8 FF at all eight on estimated wires; first run stopped in its first ECO"
ci_e6cfab1,both,5a6812a,CI,,,,,,,,.ci/run with make -j3 --output-sync=target test in a clean clone of e6cfab1 (ECO reroute of nets left in violations and the partition clock pin drivers) with an empty HOME: passed in 891 s beside the sixth rebuild's top flow
release_top_7,hdpc_top,5a6812a,route,20.6,0,10.0,,0,,,"sixth rebuild top built again from its tree with a BUFx2 beside each partition clock pin (938b49a) on release_slice_6 views: global route +10.6 / +10.0 ps after repair; first ECO (one DRT-1231 retry) estimate +20.6 / +10.0; second ECO estimate +20.6 / +10.0 with 10 port skew buffers; both routes clean; whole sign-off (--record; 10 threads) and flat timing func SS/FF started 11:14 UTC and were running at the time of writing (lock and rebuilt passed); scan shift stopped for memory"
release_flat_6,both,5a6812a,flat timing,20.5,,4.1,,,,,"sixth rebuild (release_top_7 on release_slice_6) flat func mode, read from its log: SS setup worst +20.5 ps, SS hold worst +17.7 ps, FF hold worst +4.1 ps (u_slice_5 ul); per-partition FF hold minimum 4.1 to 31.8 ps, ld inputs 27.1 to 69.8 ps (fifth rebuild: -5.9 ps at u_slice_1 ld); the per-leg tables and path reports were still being written and the shift modes had not run when the session ended, so no FLAT TIMING verdict; the top's whole sign-off was stopped after lock and rebuilt by the same session end"
budget_legs_check,both,5a6812a,budget check,,,,,,,,"make budget-legs (scripts/budget_table.py --budgets constraints) on the closure build's flat legs (top_eco_8 with slice_signoff_6): BUDGET LEGS FAIL, 80 legs compared (functional groups in func at SS, scan groups in shift at SS), 2 over: cmd of u_slice_6 and u_slice_7 at 564.4 and 563.9 ps against 550 (flat slack +130.4 and +131.1 ps); the functional groups' shift legs read 13 ps longer (cmd 577.7, ld_valid 541.8 against 540) because the flat shift run leaves the 2,688 gated registers out of the mean arrival, so they are printed but not judged; on the sixth rebuild's unfinished func_ss table 0 of 53 over; a missing table or budget file fails it"
release_top_7_signoff,hdpc_top,5a6812a,sign-off,20.6,,-6.4,0,0,,20517,"whole sign-off of release_top_7 (sixth rebuild's top) run again by hand in its clone without --record, 6 threads, 72 min: SIGNOFF FAIL on slack only (30 passed): hold at FF in shift -6.4 ps on scan_in[6] into u_slice_0 (2 of 11,574 endpoints); func hold at FF +10.0 ps, shift hold at SS +25.8 ps; port skew 42.1 ps; clock slew 34.9 ps; worst slew 313.8 ps at SS; IR 1.948% VDD and 1.440% VSS; 417.4 mW; DRC, LVS and routing clean"
scan_hold_repair,hdpc_top,5a6812a,ECO probe,,,10.3,,,,,"release_top_7's 8_eco in OpenROAD with the top flow's func SDC and scan_en free: the SDC's false path through u_slice_*/scan_in hides every hold path into a partition's scan_in; with it lifted for hold (e1c60ae) the timer reads scan_in[6] -6.1 ps and scan_in[5] -1.2 ps into u_slice_0, and repair_timing -hold -hold_margin 10 added 8 buffers and left them at +23.5 and +10.3 ps, worst hold +10.0 ps; not written back"
release_slice_7,hdpc_slice,5a6812a,route,23.3,,10.0,,0,19917,,"seventh rebuild's partition (fresh clone of 776c28e, make -k -j2 signoff FLAT_JOBS=2 SIGNOFF_THREADS=8 from 11:46 UTC; e1c60ae, which touches only the top's flow, pulled in at 13:01 before any top stage): synthesis to views in 85 min; global route -37.0 ps setup and -2.0 ps hold after repair; first ECO pass moved 3 clock pins and removed 1 hold cell, route 87 violations to 0; second pass estimate +23.3 ps setup, +10.0 ps hold, route clean; mean insertion 341.0/252.6/203.6 ps; views committed (4d67847)"
release_slice_7_signoff,hdpc_slice,5a6812a,sign-off,23.4,0,8.5,0,0,19917,25526,"whole sign-off of release_slice_7 run by make with --record (8 threads): SIGNOFF PASS; clock slew 37.8 ps at TT; clock skew 51.3 ps; port skew 22.4 ps; worst slew 286.5 ps at SS; IR 0.374%; 50.0 mW; scan shift 8 chains PASS"
clock_split_repeat,hdpc_top,5a6812a,ECO probe,,,,,,,,"seventh rebuild's top (release_top_8): the first ECO split the clock leaf of a long-wire buffer (wire13174, 108 um from its two registers at 153 ps of clock slew at SS) by a copy on the buffer's input net, whose driver stood 117 um further off; after the second ECO the flow's timer read 343.9 ps of slew at SS at the copy's input (limit 320) and 149 ps still at the register left behind; with the split changed to repeat the leaf's own net beside its loads when the input net's driver stands farther off (committed after this run), the ECO's split alone on release_top_8's 6_final moved both registers behind the copy: 135 ps at its input and 16 ps at both clock pins, placement-estimated wires; not routed"
release_top_8,hdpc_top,5a6812a,route,28.8,0,10.0,,0,,,"seventh rebuild's top on release_slice_7's views with e1c60ae, 13:11 to 14:56 UTC: after the tree's repair -41.2 ps setup and -26.9 ps hold (the stream input paths' setup and hold windows nearly closed: their capture registers' clock came 79 ps before the budget's reference register at SS and 99 ps after it at FF); global route -46.0 / -30.4 ps after repair; first ECO from -102.1 / -13.1 ps on extracted wires to an estimate of +5.9 / +10.0 ps, with one clock leaf split (see clock_split_repeat) and one DRT-1231 retry; second ECO +28.8 / +10.0 ps with 6 port skew buffers, its timer reading 343.9 ps of slew at the split copy's input; routes clean"
release_top_8_signoff,hdpc_top,5a6812a,sign-off,28.8,,10.0,0,0,,20517,"whole sign-off of release_top_8 run by make with --record (8 threads, 15:0x to 16:01 UTC): SIGNOFF FAIL on electrical and clocks (28 passed): slew at the input of the first ECO's clock leaf copy clock_leaf_split_1/A 340.9 ps at SS, 340.2 at TT, 343.9 at FF (320); clock slew 101.5 ps at TT at u_unload_chain.chain_data[1][152] (60), the register left on the long-wire leaf; both fixed in the flow by 2340918 (clock_split_repeat); setup +28.8 ps at SS; hold +10.0 ps at FF in func and in shift (the scan_in paths repaired after e1c60ae), +27.5 ps at SS in shift; port skew 39.6 ps; IR 1.934% VDD, 1.430% VSS; 414.5 mW; DRC, LVS and routing clean"
release_scan_7,both,5a6812a,scan shift,,,,,,,,"make scan-shift in the seventh rebuild: SCAN SHIFT PASS at both levels; the partition's 8 chains; all eleven top chains on release_top_8's netlist (3,736 s, beside the top's sign-off)"
release_flat_7,both,5a6812a,flat timing,25.9,,4.8,,,,,"make flat-timing in the seventh rebuild (release_top_8 with release_slice_7, FLAT_JOBS=2, 16:01 to 16:40 UTC): FLAT TIMING PASS in both modes at SS and FF; func setup +25.9 ps at SS (least partition group +95.0 ps, cmd of u_slice_6), hold +23.5 ps at SS and +4.8 ps at FF (u_slice_4 ul); shift setup +238.9 ps, hold +27.5 ps at SS and +6.6 ps at FF; make budget-legs: BUDGET LEGS FAIL, 3 of 80 legs over: cmd of u_slice_6 and u_slice_7 at 614.3 and 613.9 ps against 550 (flat slack +95.0 and +96.1 ps), scan_in[0] of u_slice_0 in shift at 2225.8 ps against 2160 (flat slack +7488.1 ps)"
release_rebuild_7,both,5a6812a,rebuild,,,,,,,,"make -k -j2 signoff FLAT_JOBS=2 SIGNOFF_THREADS=8 in a fresh clone of 776c28e (e1c60ae pulled in at 13:01 before any top stage, the partition's views committed and pulled in before the top's sign-off), uninterrupted: 289 min from 11:46 to the end of make (exit 2, signoff-top failed); partition SIGNOFF PASS, top SIGNOFF FAIL (electrical, clocks), SCAN SHIFT PASS at both levels, FLAT TIMING PASS, RESET FOUR-STATE PASS, FLOORPLAN PASS"
clock_split_routed,hdpc_top,5a6812a,ECO probe,2.3,0,9.0,,,,,"release_top_8's 6_final through the first ECO of 2340918 (its route stopped once on DRT-1231 and ran again) and the second ECO, outside the rebuild in a build of its own: the split moved both slow registers behind a copy repeating the leaf's net; on the first ECO's extracted wires the second ECO's timer read no pin over the slew limit (the rebuild's own read 343.9 ps at the copy's input, and sign-off 340.9 ps) and no register clock pin over 60 ps at SS but the eight partition clock pins (81.6 to 82.9 ps, as in the rebuild); setup +2.3 ps and hold +9.0 ps before the second ECO, estimate +27.8 / +10.0 ps after it; the second ECO's route ended with 0 violations; not signed off"
ci_dbebbcf,both,5a6812a,CI,,,,,,,,.ci/run with make -j3 --output-sync=target test in a clean clone of dbebbcf (the scan_in hold repair and the clock leaf split fix in the top's flow; make budget-legs) with an empty HOME: passed in 793 s beside an ECO run
ci_bbb873f,both,5a6812a,CI,,,,,,,,.ci/run with make -j3 --output-sync=target test in a clean clone of bbb873f (records of the seventh rebuild) with an empty HOME: passed in 721 s
leg_budget_check,hdpc_top,5a6812a,timing probe,,,,,,,,"release_top_8's routed 8_eco with its SPEF in OpenROAD, with leg_budgets.tcl's output delay at each partition input pin against the partition's clock pin (view insertion 341.0 ps + budget) and no margin: the check read each group's worst leg 22 to 31 ps shorter than release_flat_7 on every instance (north pair cmd 589.6 against 614.3; u_slice_2 every group 30.4 short) and the tester's scan_in into u_slice_0 36 ps shorter; OpenSTA took no clock uncertainty off these checks; margins of 30 and 40 ps taken from this"
leg_budget_grt,hdpc_top,5a6812a,global route probe,-77.0,-1498.7,-31.2,,,,,"release_top_8's 4_2_cts through cts_repair and global route of 013023e (leg checks in every repair stage) outside the rebuild: cts_repair ended at -44.7 ps setup on the s_axis window (28 endpoints; release_top_8 -41.2) and hold -26.9 ps as before, with no leg check failing; global route's setup repair ended with the tester's scan_in[5] leg as its worst endpoint at +60.3 ps on estimates, and after the incremental route -77.0 ps on the s_axis window (101 endpoints; release_top_8 -46.0 ps, 101 endpoints), hold -31.2 ps; not routed further"
ci_013023e,both,5a6812a,CI,,,,,,,,.ci/run with make -j3 --output-sync=target test in a clean clone of 013023e (leg checks in the top flow) with an empty HOME: passed in 807 s beside the eighth rebuild's partition route
release_slice_8,hdpc_slice,5a6812a,rebuild,21.8,,10.0,,0,,,"eighth rebuild (fresh clone of facba97, make -k -j2 signoff FLAT_JOBS=2 SIGNOFF_THREADS=8 from 17:41 UTC; 013023e pulled in at 18:05 before any top stage): partition flow to views in 98 min; global route -88.4 ps setup and -9.5 ps hold after repair (3 setup endpoints); second ECO pass estimate +21.8 ps setup, +10.0 ps hold; routes clean; views and plain SDCs committed (3785b09) and pulled in before the top's sign-off; insertion 345.0 / 256.2 / 206.9 ps at SS / TT / FF"
release_slice_8_signoff,hdpc_slice,5a6812a,signoff,22.3,,10.0,,0,,25526,"whole sign-off of release_slice_8 (--record, run by make): SIGNOFF PASS; setup +22.3 ps at SS, hold +10.0 ps at FF, clock slew 27.4 ps, clock skew 68.7 ps, port skew 24.3 ps, IR 0.374%, 50.1 mW, DRC and routing clean; scan shift of its 8 chains PASS"
release_top_9,hdpc_top,5a6812a,rebuild,10.6,,10.0,,0,,,"eighth rebuild: top flow with the leg checks of 013023e on release_slice_8's views, 19:21 to 20:38 UTC: tree repair -26.2 ps on the s_axis window (25 endpoints); global route -56.6 ps setup and +7.3 ps hold after repair, every miss on the s_axis window; first ECO from -90.9 / -16.4 ps to an estimate of +6.1 / +10.0 ps with no clock leaf split; second ECO estimate +10.6 / +10.0 ps with 10 port skew buffers; routes clean"
release_top_9_signoff,hdpc_top,5a6812a,signoff,9.2,,-20.2,,0,,224725,"whole sign-off of release_top_9 (--record, run by make, 8 threads, 74 min): SIGNOFF FAIL on slack only: hold at FF -8.6 ps in func at u_slice_0/ld_sel[2] from u_load_chain.ld_sel[11] (10 endpoints), and in shift -20.2 ps at FF and -6.4 ps at TT from scan_in[7] into u_slice_0 (18 endpoints); every other check passes: setup +9.2 ps at SS, port skew 35.9 ps, clock slew 32.3 ps, IR 1.940% (2%), 415.4 mW, DRC, LVS and routing clean; the flow had read +9.7 ps of hold because the leg checks' output delays had removed the views' checks at those pins (leg_hold_probe)"
leg_hold_probe,hdpc_top,5a6812a,timing probe,,,-8.6,,,,,"release_top_9's routed 8_eco with its SPEF in OpenROAD: with the functional SDC alone the timer reads hold -8.6 ps at FF at u_slice_0/ld_sel[2] and -20.1 ps on the path from scan_in[7] into u_slice_0 (sign-off -8.6 and -20.2); with an output delay (-max) at those pins report_checks finds no hold path there and the setup check at the pin is the output delay's alone, and unset_output_delay did not bring the checks back; set_max_delay -to the pin keeps the view's hold check (-8.6 ps) and counts the view's setup time into its required time (174.5 ps at u_slice_6/cmd_row[1], 179.5 ps at u_slice_0/ld_sel[2])"
release_scan_8,both,5a6812a,scan shift,,,,,,,,"scan shift of the eighth rebuild: SCAN SHIFT PASS at both levels; 8 partition chains; all eleven top chains of release_top_9 (3,276.6 s, beside the top's sign-off)"
release_flat_8,both,5a6812a,flat timing,9.2,,5.3,,,,,"flat timing of the eighth rebuild (release_top_9 with release_slice_8), 21:35 to 22:08 UTC, two runs at a time: FLAT TIMING PASS in both modes at SS and FF; func setup +9.2 ps at SS (least partition group +157.6 ps, ul of the north pair), hold +18.7 ps at SS and +5.3 ps at FF (ul of u_slice_5); shift hold +24.1 ps at SS and +1.4 ps at FF; at u_slice_0's ld inputs flat hold at FF reads +10.6 ps where the top's sign-off on the views, with 25 ps more hold uncertainty for the partition's derates, reads -8.6 ps"
budget_legs_8,both,5a6812a,budget legs,,,,,,,,"make budget-legs on release_flat_8: BUDGET LEGS PASS, 0 of 80 legs over their maxima; longest outside legs cmd 499.5 ps (550), mul 433.6 (560), ld 478.3 (540), ul_in 379.6 (420), rst 205.2 (350), coef 376.5 (410), cand 411.9 (470), ul_out 408.6 (480), and in shift the tester's scan_in into u_slice_0 2092.9 ps (2160); the top was built with the leg checks of 013023e, which also hid hold at the partition inputs (release_top_9_signoff)"
release_rebuild_8,both,5a6812a,rebuild,,,,,,,,"make -k -j2 signoff FLAT_JOBS=2 SIGNOFF_THREADS=8 in a fresh clone of facba97 (013023e pulled in at 18:05 before any top stage, the partition's views committed and pulled in before the top's sign-off), uninterrupted: 267 min from 17:41 to the end of make (exit 2, signoff-top failed); partition SIGNOFF PASS, top SIGNOFF FAIL (slack: hold at the partition inputs), SCAN SHIFT PASS at both levels, FLAT TIMING PASS, BUDGET LEGS PASS, RESET FOUR-STATE PASS, FLOORPLAN PASS"
ci_238f3c2,both,5a6812a,CI,,,,,,,,.ci/run with make -j3 --output-sync=target test in a clean clone of 238f3c2 (leg checks taken out; records of the eighth rebuild) with an empty HOME: passed in 749 s
hold_fix_routed,hdpc_top,5a6812a,ECO probe,9.1,,8.0,,0,,,"release_top_9's first ECO (7_eco) through the second ECO of 61d8b69 (leg checks taken out) outside the rebuild, in a build of its own on release_slice_8's views: the ECO's timer read 20 hold misses at the start (worst -18.7 ps) and repaired them to an estimate of +10.6 ps setup and +10.0 ps hold; route ended with 0 violations; on its extracted wires the flow's timer read u_slice_0/ld_sel[2] at +28.0 ps and scan_in[7] into u_slice_0 at +27.0 ps of hold at FF; signoff run --only slack: PASS, setup +9.1 ps, hold +8.0 ps (SIGNOFF PARTIAL, the other checks not run); not a rebuild"
leg_max_delay_calib,hdpc_top,5a6812a,timing probe,,,,,,,,"release_top_9's routed 8_eco with its SPEF in OpenROAD, with leg_budgets.tcl's max delay to each of 1368 partition input pins (view insertion 345.0 ps + budget + the view's setup time on the pin's worst path, which the timer gives as the path end's margin) and no margin: the check read each functional group's longest leg 5.0 to 13.5 ps longer than release_flat_8 on every instance, save rst on u_slice_0, 1, 4 and 5 (0.8 to 1.6 ps shorter), and the tester's scan_in into u_slice_0 21.1 ps longer; no pin was held to its view's tighter check; the per-pin search took over a second a pin and was replaced by one search for all pins (4 s); margins of 5 ps and -16 ps taken from it"
leg_max_delay_top,hdpc_top,5a6812a,ECO probe,11.8,,10.0,,0,,,"release_top_9's tree (4_2_cts, release_slice_8's views) through the repair stages with the max-delay leg checks, 7 threads, outside the rebuild: cts_repair ended as release_top_9 had (setup +5.1 ps before hold repair, hold -15.5 ps); global route -52.0 ps setup on the s_axis window (release_top_9 -56.6) and hold -7.4 ps on the tester's scan_in into u_slice_0, which release_top_9's output delays had hidden; detailed route clean; the first ECO's delay cells skipped those pins, whose setup slack at SS (75.5 ps) was under three times the margin's cell, so the cells took the longest one that the slack covers and that brings hold to zero: estimate +6.0 / -1.8 ps, routed clean; the second ECO started at +1.7 / +9.4 ps on extracted wires and estimated +11.8 / +10.0 ps; its detailed route was killed for memory beside the rebuild's route, so this top has not been routed to the end or signed off"
release_slice_9,hdpc_slice,5a6812a,rebuild,26.6,,10.1,,0,,,"ninth rebuild (fresh clone of dae8672, make -k -j2 signoff FLAT_JOBS=2 SIGNOFF_THREADS=8 from 23:06 UTC, not stopped; no flow change pulled in): partition flow to views in 104 min; global route +14.3 ps setup and -11.7 ps hold after repair; the ECO's first pass stopped once on a pin that detailed route could not reach (DRT-1231) and ran again as the rule provides; second ECO pass estimate +26.6 ps setup, +10.1 ps hold; routes clean; views and plain SDCs committed (43fedde) and pulled in before the top's sign-off; insertion 344.5 / 255.5 / 206.2 ps at SS / TT / FF"
release_slice_9_signoff,hdpc_slice,5a6812a,signoff,26.9,,10.0,,0,,25526,"whole sign-off of release_slice_9 (--record, run by make): SIGNOFF PASS, 28 checks passed; setup +26.9 ps at SS, hold +10.0 ps at FF, clock slew 38.4 ps, clock skew 76.9 ps, port skew 25.6 ps, IR 0.374%, 50.1 mW, DRC and routing clean"
release_top_10,hdpc_top,5a6812a,rebuild,13.2,,10.0,,0,,,"ninth rebuild: top flow on release_slice_9's views, about 00:51 to 02:43 UTC (beside the leg_max_delay_top probe, which slowed it): tree repair -32.2 ps setup, +9.2 ps hold; global route +0.3 ps setup and +2.6 ps hold after repair; first ECO estimate +11.8 / +10.0 ps with no clock leaf split (2340918 again not exercised); second ECO started at +11.3 / +9.0 ps on extracted wires and estimated +13.2 / +10.0 ps with 7 port skew buffers; routes clean"
release_slice_9_release,hdpc_slice,5a6812a,sign-off,26.9,,10.0,,0,,25526,"signoff run --release on release_slice_9 (-j 4, its own --out) with the lock and the record compared: SIGNOFF PASS, 29 checks passed (record 19 of 19)"
release_top_10_signoff,hdpc_top,5a6812a,signoff,13.1,,9.5,,0,,224725,"whole sign-off of release_top_10 (--record, run by make, 8 threads, about 93 min beside scan shift and flat timing): SIGNOFF PASS, 30 checks passed, rebuilt and levels among them; setup +13.1 ps at SS, hold +9.5 ps at FF in func and shift (+11.7 ps at TT, +17.8 ps at SS in shift), port skew 41.4 ps, clock slew 37.5 ps, IR 1.939% (2%), 415.4 mW, DRC, LVS and routing clean; 28,155 placed cells in the spine"
release_scan_9,both,5a6812a,scan shift,,,,,,,,"scan shift of the ninth rebuild: SCAN SHIFT PASS at both levels; 8 partition chains (377 or 378 flops); all eleven top chains of release_top_10 (3,016 to 3,024, 2,500, 2,500 and 76 flops; 3,909.6 s, beside the top's sign-off)"
release_flat_9,both,5a6812a,flat timing,13.1,,4.4,,,,,"flat timing of the ninth rebuild (release_top_10 with release_slice_9), about 03:50 to 04:35 UTC, two runs at a time: FLAT TIMING PASS in both modes at SS and FF; func setup +13.1 ps at SS (least partition group +129.4 ps, ld of u_slice_7), hold +15.6 ps at SS and +4.4 ps at FF (ul of u_slice_6); shift hold +17.8 ps at SS and +10.0 ps at FF"
budget_legs_9,both,5a6812a,budget legs,,,,,,,,"make budget-legs on release_flat_9: BUDGET LEGS FAIL, 3 of 80 legs over their maxima: ul_in of u_slice_6 and u_slice_7 at 485.7 and 485.5 ps against 420 (flat slack +164.9 and +164.8 ps) and in shift the tester's scan_in[1] into u_slice_0 at 2228.8 ps against 2160; the others within: cmd 509.6 ps (550), mul 534.0 (560), ld 531.1 (540), rst 273.3 (350), coef 340.2 (410), cand 403.2 (470), ul_out 388.3 (480); the top flow as committed holds no leg to its budget"
release_rebuild_9,both,5a6812a,rebuild,,,,,,,,"make -k -j2 signoff FLAT_JOBS=2 SIGNOFF_THREADS=8 in a fresh clone of dae8672 (only the partition's views and plain SDCs committed and pulled in before the top's sign-off, 43fedde), uninterrupted: about 328 min from 23:06 to the end of make (exit 2, budget-legs failed); partition SIGNOFF PASS, top SIGNOFF PASS, SCAN SHIFT PASS at both levels, FLAT TIMING PASS in both modes at SS and FF, RESET FOUR-STATE PASS, FLOORPLAN PASS, BUDGET LEGS FAIL (3 of 80); the leg_max_delay_top probe ran beside it and slowed the top's flow (about 110 min against 77 in the eighth)"
ci_16261f7,both,5a6812a,CI,,,,,,,,".ci/run with make -j3 --output-sync=target test in a clean clone of 16261f7 (the TOP_LEG_BUDGETS option, off; records of the ninth rebuild) with an empty HOME: passed in 1250 s, over the 20-minute aim, on a machine also running the top's --release and a top ECO probe"
release_top_10_release,hdpc_top,5a6812a,sign-off,13.1,,9.5,,0,,224725,"signoff run --release on release_top_10 (-j 8, its own --out, 04:16 to 05:45 UTC) with the lock, the rebuilt views and the record compared: SIGNOFF PASS, 31 checks passed (record 20 of 20)"
handoff_9,both,5a6812a,hand-off,,,,,,,,"make handoff in the ninth rebuild's clone at 43fedde (build/ of the rebuild, nothing rebuilt): 348 files in build/handoff (534 MB) listed in MANIFEST.tsv with run, commit and sha256; the top GDS holds 8 copies of hdpc_slice, 4 mirrored, the SRAM cells empty; HANDOFF SDC CHECK PASS, 44 rows within 0.1 ps between the project SDC in OpenROAD and the plain SDC in sta on release_slice_9's 7_eco; make handoff-sdc-check-perturbed (cmd budget 550 to 551 ps in a scratch copy): the comparison fails on func setup cmd_* by -1.000 ps, as it must; the small views and the manifest copied to handoff/ by make handoff-commit-copy (the views unchanged from 43fedde)"
leg_max_delay_routed,hdpc_top,5a6812a,ECO probe,24.7,,6.8,,0,,,"leg_max_delay_top's first ECO through the second ECO with the max-delay leg checks (TOP_LEG_BUDGETS=1 logic, 7 threads), run again after its detailed route was killed for memory twice beside the rebuild: routed clean and extracted; signoff run --only slack (6 threads, 946 s): PASS, setup +24.7 ps at SS, hold +6.8 ps; flat timing at SS alone in both modes (make flat-run-func_ss flat-run-shift_ss with release_slice_8's netlist and SPEF): both runs pass, func setup +24.7 ps; make budget-legs: BUDGET LEGS PASS, 0 of 80 over, longest cmd 495.3 ps (550), mul 435.7 (560), ld 478.1 (540), ul_in 356.6 (420), rst 214.3 (350), coef 371.8 (410), cand 409.7 (470), ul_out 402.8 (480), scan_in in shift 2147.0 (2160); no other sign-off check and no FF flat run were made, and the top is release_top_9's tree, not a rebuild"
ci_6cb1ed2_1,both,5a6812a,CI,,,,,,,,".ci/run in a clean clone of 6cb1ed2 (release records, manifest) with an empty HOME: FAILED in signoff-early: the trial top's synthesis in ORFS ran two yosys steps side by side under make -j3 and mem_dump.py read an empty mem.json (JSONDecodeError); 16261f7, with the same flow, had passed; run again"
ci_6cb1ed2_2,both,5a6812a,CI,,,,,,,,".ci/run in a clean clone of 6cb1ed2, run again, with an empty HOME: passed in 961 s; 6cb1ed2 is tagged v1.0"
