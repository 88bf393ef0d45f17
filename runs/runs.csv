run,commit or RTL stamp,stage reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,placed_cells,utilization_pct,slvt_pct,notes
r1_place,319e76b,place,-148.2,-20149,-10.3,,,6284,45311,51.0,8.5,first placement; LMS and cancel stages too long; edge band at 70% left nearly empty; buffers without supply
r2_trial,319e76b (old RTL on r1 placement),detailed route pass 1 (stopped),-59.4,-3850,met,0,11365 (pass 1),7070,54576,55.4,12.0,hook trial; area and utilization after the tree; macro clock hook rewritten after 7393 hold buffers; final hooks tried on the global-route database
r3_main,0a77b2a,final (GDS),+5.75,0,+3.24,0,0,6183,46097,53,10.4,"shortened LMS and cancel stages; edge band at 88%; placed WNS -0.53 ps TNS -0.9 ps; cell area after the tree; own macro clock buffers; 3015 hold buffers at the tree and 295 at global route; detailed route clean after 6 passes (43 min,  14 threads); figures of the flow's final report with per-corner SPEF"
r4_no_band,0a77b2a,global place (stopped),-64.3,-889.6,,,,,,,,r3 floorplan without the edge band limit; ends of the band as empty as in r3; timing worse; band kept at 88%
ci_clean_clone,7ed16b2,place (make test),,,,,,,41402,50.0,,make test from a fresh clone passed in about 28 minutes at low priority beside a routing run; placement equal to r3_main (41402 cells); signoff --early passed lock placement constrained exceptions sdc
s1_signoff,0a77b2a (r3_main database),sign-off,+5.8,0,+3.2,0,0,6227,46097,53.1,10.4,SIGNOFF FAIL with 24 passed; parasitics power ir failed on bracketed scan buffer names (ECO stage added); 16 pins over slew by 6.9 ps; record had no earlier row
s2_power_ir,0a77b2a (7_eco.odb),sign-off power and ir,,,,,,,,,,power 91.0 mW passes after the ECO; IR drop 3.30% VDD and 3.72% VSS against 3% fails
r5_grid,5e66ab6 (grid scripts on the r3 database),IR analysis only,,,,,,,,,,IR drop with zero-resistance layer groups and rebuilt grids on the r3 routed database; mesh at 5.4 um and M5 pairs centred on the macro channel gave 1.92% VDD and 1.93% VSS; drc and grid passed on the mesh-only GDS
t1_bench,48a3f80,sign-off bench and coverage,,,,,,,,,,core reset swept across the last words of a load; bench 16 of 16 items pass; line coverage 100% and branch coverage 98.9% (182 of 184); uncovered: ISSUE waiting for an earlier answer and test_mode = 1
ci_clean_clone_2,22d2538,place (make test),,,,,,,,,,make test from a fresh clone passed (test: 4 passed) at low priority beside the release routing run; lock design bench coverage mutants passed; floorplan and supply checks and signoff --early passed on the placed database
s3_release,5e66ab6 (RTL 0a77b2a),make signoff from a clean checkout,+9.8,0,+3.3,0,0,6236,46194,53,10.41,SIGNOFF FAIL with 26 passed; failed only on stale pending rows (electrical and ir now pass) and unrecorded figures; IR 1.92% VDD and 1.93% VSS; worst slew 0.2694 ns; power 91.1 mW; DRT clean after 4 passes (51 min at 12 threads); own checks passed; 112 minutes in all
s4_record,ce8f6a2 (s3 build),sign-off with --record,+9.8,0,+3.3,0,0,6236,46194,53,10.41,SIGNOFF PASS with 28 passed (record n/a as it wrote the figures); bench with the core reset sweep: line coverage 100% and branch coverage 98.9%; mutants 28 of 30 and 19 of 20
s5_signoff,277a53a (s3 build),make signoff again on the release build,+9.8,0,+3.3,0,0,6236,46194,53,10.41,SIGNOFF PASS with 29 passed (record 18 of 18); own checks passed (fourstate scan-shift vt-share withdrawn); make exited 0
s6_release_bars,277a53a (s3 build),signoff run --release,+9.8,0,+3.3,0,0,6236,46194,53,10.41,SIGNOFF PASS with 29 passed under the release bars
ci_clean_clone_3,918a972,place (make test),,,,,,,,,,"make test from a fresh clone with an empty HOME passed (test: 4 passed,  0 failed)"
b1_bench,working tree on 3610860 (RTL 0a77b2a),signoff --only lock design bench coverage mutants,,,,,,,,,,bench with the capture-mode run and the ISSUE wait: SIGNOFF PARTIAL 5 passed; lines 464 of 464 and branches 184 of 184; mutants 28 of 30 and 19 of 20 (survivors 5 12 108); 13 bench runs were refused (at most 12) so the seed-2 random run was folded into seed 1
v1_views,working tree on 3610860 (s3 database),make views recipe on the s3 ECO database,+9.8,0,+3.3,,,,,,,stand-alone SDCs of func and shift at SS TT FF agree with the sign-off SDCs within 0.001 ps in setup and hold; a tampered SDC and a truncated Liberty model failed the checks
ci_parallel,working tree on 3610860,place (make test in two lanes),,,,,,,,,,fresh clone with an empty HOME: test 4 passed 0 failed in 19 min 19 s while a 12-thread routing run shared the machine; two broken checks gave 2 passed 2 failed and exit 2
s7_clean,b0b11cc (RTL 0a77b2a),make signoff from a clean checkout,+8.8,0,+13.2,0,0,6438,48964,54.5,9.91,fixed outline and 20 ps hold margin; SIGNOFF FAIL with 28 passed and only record failed (cell area 6437.6 against 6236.2 recorded); own checks passed; die 16098.8 um2 meets the goal; DRT clean after 4 passes (58 min at 12 threads); 120 minutes in all
s7_record,728a3f1 (s7 build),signoff run --record,+8.8,0,+13.2,0,0,6438,48964,54.5,9.91,SIGNOFF PASS with 28 passed (record n/a as it wrote the figures); bench with the capture run: lines 100% and branches 100%; worst slew 0.3129 ns at FF; IR 1.92% VDD and 1.94% VSS at 91.74 mW
ci_clean_clone_4,728a3f1,place (make test),,,,,,,,,,make test from a fresh clone with an empty HOME passed (test: 4 passed 0 failed in 19 min 46 s) while the s7 sign-off and record runs shared the machine
s8_release,5e00776 (RTL 0a77b2a),make signoff from a clean checkout (release 1.0),+8.8,0,+13.2,0,0,6438,48964,54.5,9.91,SIGNOFF PASS with 29 passed (record 18 of 18 and the die-area goal); own checks passed; six hand-off SDCs within 1 ps of the sign-off SDCs; LEF and Liberty read back; ECO database identical to s7 (sha256 3d4109f895b08062); 119 minutes in all
s9_release_bars,5e00776 (s8 build),signoff run --release,+8.8,0,+13.2,0,0,6438,48964,54.5,9.91,SIGNOFF PASS with 29 passed under the release bars
ci_clean_clone_5,233ae8c,place (make test),,,,,,,,,,make test from a fresh clone with an empty HOME on an idle machine passed (test: 4 passed 0 failed in 18 min 49 s; function checks 8 min 36 s on three CPUs beside the flow)
e1_eco,4be9ce4 (s8 build),release 1.1 ECO: detailed route in progress,,,,,912 after pass 1,,,,,667 cells added and 489 removed by the netlist change; 1099 nets rerouted; no timing or sign-off figure yet
ci_clean_clone_7,4bed7da,place (make test),,,,,,,,,,make test from a fresh clone with an empty HOME passed (test: 7 passed 0 failed in 22 min 13 s; function checks of 1.0 8 min 44 s and of the 1.1 copy 12 min 13 s on three CPUs beside the flow at 17 min 05 s); ECO run e1 was routing on 8 threads at the same time
ci_clean_clone_8,78695a5,place (make test),,,,,,,,,,make test from a fresh clone with an empty HOME on the replaced machine passed (test: 7 passed 0 failed in 13 min 30 s; .ci/run 13 min 30 s; function checks of 1.0 5 min 24 s and of the 1.1 copy 7 min 17 s; flow 11 min 15 s) while run e3 rebuilt 1.0 on 12 threads
e2_eco_route,4fdf282 (s8 build),release 1.1 detailed route (stopped twice),,,,,487 after pass 1,,,,,hold split: 137 cells added and 89 removed by the edit list; first attempt cleared 1353 macro nets by a pin-access check that counted macro pins; second had about 370 spacing violations of the 1.0 clock trunks' double-spacing rule against the rails; both stopped
m1_signoff,3ccc8d4 (s8 build),make signoff (release 1.1 failed),-12.6,-95.4,,,0,,,,,ECO route 1082 113 65 0; hdmc.toml SIGNOFF PASS 29; hdmc-release_1_1 failed: setup at SS from offset_q[7][1] to cancel_e6 through a copied gate loading a 1.0 inverter 34 um away; a yosys net and cell name clash; 12 ports read by copied gates; record missing
m2_release,78695a5 (s8 build),release 1.1 second detailed route (lost),,,,,26 after pass 0,,,,,ECO route 1028 107 75 0; isolation buffers on _11742_ and _00399_; the machine was shut down in the second route and nothing was kept
e3_signoff,78695a5 then 7178165 and cf62189 (RTL 0a77b2a; 1.1 patch),make signoff from an empty cache folder (three calls),+3.4,0,+14.4,0,0,6442,49014,54.5,9.93,1.0 rebuilt in 52 min on the replaced machine with the s8 digest; hdmc.toml SIGNOFF PASS 29; call 1 stopped on the Liberty wildcard and call 2 on port_buffers (cmd_in_data[2] behind a hold buffer); call 3: hdmc-release_1_1 29 passed and failed only on the missing record; frozen equiv rtl goals passed; 139 cells added 89 removed 0 moved 575 nets rerouted; worst slew 0.2661 ns SS 0.2468 ns FF; ECO 28 min; own checks passed; 1.1 LEF equal to 1.0
e3_record,cf62189 (e3 build),signoff run hdmc_eco.toml --record,+3.4,0,+14.4,0,0,6442,49014,54.5,9.93,SIGNOFF PASS hdmc-release_1_1 with 29 passed (record n/a as it wrote the figures); scan shift of the 1.1 netlist with the 1.0 chain list failed on chain 2 as expected
t2_tracking,5781b34 (1.1 patch),make model-1.1 (model/tracking.py seed 20261223),,,,,,,,,,drift case: offset spurs -73.4 to -53.4 dBFS with otrack 0 and -78.3 to -81.1 dBFS with otrack 1 (input -55.1 to -49.9); 1.125 GHz tone -28.3 dBFS with otrack 0 and removed with otrack 1 (-51.8 dBFS first window then no line); no clip; 3.3 s
ci_clean_clone_9,53ea7a1,place (make test),,,,,,,,,,make test from a fresh clone with an empty HOME passed (test: 7 passed 0 failed in 11 min 53 s; .ci/run 11 min 54 s; function checks of 1.0 4 min 25 s and of the 1.1 copy 6 min 43 s; flow 8 min 52 s) while run e4 rebuilt 1.0 and began its ECO
e4_release_1_1,cf62189 then c6332a0 (RTL 0a77b2a; 1.1 patch),make signoff from a clean clone (release 1.1),+3.4,0,+14.4,0,0,6442,49014,54.5,9.93,SIGNOFF PASS hdmc (29 passed) and hdmc-release_1_1 (30 passed with record 18 of 18 and goals 7 of 7); own checks of both passed; 1.0 digest equal; 1.1 LEF equal to 1.0; 1.1 netlist and DEF byte-equal to e3; make exited 0 after 123 min on a shared machine; checkout fast-forwarded during the 1.0 route to add the record row
r12_count,30fde80 (e3 build of 1.0 and 1.1),count on the 1.0 database (make hold-count clock-branches power-split),,,,,,6437.6,48964,,,"6,114 hold buffers in the 1.0 database (RSZ-0032 said 2,925: the count resets after a rolled-back insertion); 4,689 on scan hops, 747 between two branches, 519 at ports, 151 at macro pins; branch-mean spread 23.4 ps FF, 44.5 ps SS; 2,372 of 4,545 hops join two gates; power 91.74 mW, macros 59.15, clock 7.16"
g1_cts,076f4ec (RTL 0a77b2a; 1.1 and 1.2 patches),cts (variant release_1_2),,,,,,,,,,"first 1.2 tree: 16 ICGx8DC gates placed beside their pins; scan order by gate and leaf: 2,235 of 4,546 hops capture later, 35 by over 2 ps; 2,332 hold buffers (1,975 on scan inputs, all HB4xp67) at the 20 ps margin"
g2_route,076f4ec then 972b2ef,make release-1.2 and signoff run hdmc_1_2.toml,-2.3,-2.3,+0.13,0,0,6106,44064,,11.5,"scan inputs repaired to 10 ps: 964 hold buffers after the tree, 1,012 after global route, no overflow; sign-off failed setup at SS by 2.25 ps (ostep[2] to offset_q[7][9]); hold FF +0.13 ps on a scan hop between two gates; goals 8 of 8 (64.43 mW, macros 32.89, clock 7.11, 6,106.3 um2)"
g3_eco,972b2ef,1.2 ECO stage with Vt swaps and signoff run hdmc_1_2.toml (--record),+8.4,0,+5.3,0,0,6106,44064,,11.5,"resizer Vt swap crashed (signal 11) and path ends read after a swap crashed a session, so three sessions; 16 cells swapped for setup, 3 flops to RVT for hold; 29 passed, record missing, then --record SIGNOFF PASS; worst slew 0.3199 ns at SS on a 113 um scan hop"
g4_record,83a9080,1.2 ECO stage with the slew swap and signoff run hdmc_1_2.toml --record,+8.4,0,+5.3,0,0,6106,44064,,11.48,"one flop swapped to SLVT for slew (0.3054 ns worst after); SIGNOFF PASS hdmc-release_1_2 29 passed; own checks passed (1,012 hold buffers, SLVT 11.48%); scan shift failed with the 1.0 chain list as it must; branch-mean spread 33.7 ps FF; 108 hops join two gates; digest cb2486a3... recorded"
ci_clean_clone_10,184ab21,place (make test),,,,,,,,,,"make test from a fresh clone with an empty HOME passed (test: 12 passed 0 failed in 20 min 25 s; .ci/run 20 min 25 s) on 7 CPUs (8 to 14) while run e5 built 1.2 on the others; function checks of 1.0 5 min 35 s, of the 1.1 copy 7 min 32 s and of the 1.2 copy 6 min 30 s; 1.2 flow to placement with its checks 11 min 12 s; proof of the 1.2 synthesis 2 min 42 s"
g5_margin,be2198d,1.2 ECO stage with the east-margin reroute (make release-1.2),,,,,0,6106,44064,,11.48,net6252 rerouted with the core's east margin blocked and the clock NDR taken off (483 violations after the first pass with it kept; 0 after the last pass without); block extent 102.708 um as in 1.0; DEF byte-equal to run e5 (b1cdfd81...); sign-off not run on this build
e5_release_1_2,5f56ab7 then 972b2ef to be2198d (clean clone),make views then make release-1.2 then make signoff,+8.4,0,+5.3,0,0,6106,44064,,11.48,"1.0 rebuilt in 74.7 min with digest 3d4109f8...; 1.1 ECO 38 min (digest 63912e99... recorded); 1.2 full flow 63.3 min at 8 threads; first make signoff stopped on the 1.2 LEF (0.059 um wider obstructions); final make signoff 56 min exit 0: SIGNOFF PASS hdmc 29, hdmc-release_1_1 30, hdmc-release_1_2 30 (record 16 of 16, goals 8 of 8); own checks and digests of 1.1 and 1.2 passed; 1.2 LEF equal to 1.0"
r13_count,32d9b4a (1.2 databases of run e5),count only (make count-1.3),-80.6,-46529,,,,6106,44064,,11.48,"1.2 placed and routed databases timed at SS with the 1.3 functional SDC (800 ps); 948 failing endpoints routed, 893 placed; LMS loop -80.6 ps, offset-to-cancel -78.3 ps, E5 products -76.9 ps, offset step -73.8 ps (wire-bound), E7 -70.8 ps, E8 -62.1 ps"
a1,6897477,clock tree (build/orfs),-35.95,,+10.16,,,,45333,,14.6,"first 1.3 RTL at 800 ps: placed -77.2 ps (offset to cancel, ideal clocks), flow wns -35.95 ps after the tree; ripple MAJx2 chains of 16 cells in the LMS adders found on the worst path"
a2,2fa1fd1 (earlier patch),place,-126.1,,,,,,,,,per-column U and LW gates and the offset saturation from a mask; offset registers placed further from their slices (-126.1 ps placed); not taken further
a3,(Kogge-Stone patch),synth,,,,,,,,,,every loop and cancel adder as a kept Kogge-Stone tree: +313 um2 at synthesis against a1; stopped
a5,2fa1fd1,ECO stage (stopped at its check),-10.1,,-10.0,0,0,,45151,,15.1,"Brent-Kung trees kept; 0 ps after the tree, -35.1 ps after global route, -17.3 ps after detailed route, -7.1 ps after the Vt swaps; scan_in[7] had lost its input buffer (hold -10.0 ps); route 43.6 min at 8 threads, 17.5 GB peak"
a7,7076f2d (ECO scripts of 4ca258f by hand),ECO stage and sign-off,+11.3,0,+8.1,0,0,6421.3,47094,54.3,,"Kogge-Stone cancel sum, error-sign copies, balance with undo; branch means 345.5 to 389.0 ps at SS after the tree; signoff run: goals 9 of 9, electrical 1 pin at 320.04 ps at FF, bench/coverage/mutants/gatesim on run random seed 1 (locked bench reference limit)"
ci_clean_clone_13,4ca258f,place (make test),,,,,,,,,,"make test from a fresh clone with an empty HOME passed (test: 17 passed 0 failed in 31 min 38 s) on 7 CPUs (0 to 6) beside the a7 ECO stage and sign-off on the others; the three lanes shared the 7 CPUs; proof_1_3 (capped, 5 cycles) 3 min 36 s; runs ci_clean_clone_11 (floorplan utilization check, 1.2 synthesis missing for proof_1_2) and ci_clean_clone_12 (proof of 7 cycles timed out at 11 of 12 steps) had failed"
e6,c9e1fff,make signoff from a clean clone (releases 1.0 to 1.3),+11.3,0,+8.1,0,0,6421.3,47094,54.3,15.26,"3 h 47 min in two lanes; SIGNOFF PASS hdmc (29), hdmc-release_1_1 (30), hdmc-release_1_2 (30) with the 1.0, 1.1 and 1.2 digests equal and own checks passed; hdmc-release_1_3 SIGNOFF OPEN (25 passed; open bench coverage mutants gatesim electrical, all pending rows); 1.3 own checks passed (hold buffers 1210); digest-1.3 FAIL (1.3 synthesis not repeatable), make exit 2; figures of the 1.3 row; routes 52.6 min 19.4 GB (1.0), 37.8 min 17.3 GB (1.2), 35.6 min 17.7 GB (1.3)"
e6b,c9e1fff (build of e6),function-1.3-889 and proof-1.3,,,,,,,,,,"the two targets that e6 did not reach, run by hand after it in its build: bench 16 of 16, coverage and mutants passed; proof passed 6 cycles after a freeze-clearing write (491 s) and 8 cycles after the reset (513 s), induction undecided"
y1,c9e1fff,1.3 synthesis (clone at another path),,,,,,,,,,netlist differs from those of a7 and e6 with src attributes removed
y2,c9e1fff (development checkout),1.3 synthesis (path of a7),,,,,,,,,,"netlist differs from those of a7, e6 and y1; 1.2 synthesis repeats exactly; differences on buffers between aliased kept generate wires of hdmc_prefix_adder.sv"
y3,c9e1fff with hdmc_prefix_adder.sv edited by hand,1.3 synthesis,,,,,,,,,,"keep on joining nodes only: netlist equal to y4 without src attributes, 45648 cells against 53721; not committed"
y4,c9e1fff with hdmc_prefix_adder.sv edited by hand,1.3 synthesis (another path),,,,,,,,,,"as y3, equal netlist"
t1,32cc2f2 (a7 ECO database),eco-slew-trial-1.3 (by the flow's run target at 4 threads),+11.36,,+8.01,,0,,,,,one BUFx5 SLVT at the far loads of net11444; no pin over the Liberty slew limit on the flow's extraction; DRT-1231 on an untouched net retried in a new session; trunk rule off during the route and put back; new wire 24 nm from a trunk on M4; not signed off
ci_clean_clone_14,32cc2f2,place (make test),,,,,,,,,,make test from a fresh clone with an empty HOME passed (test: 17 passed 0 failed in 22 min 28 s) on 10 CPUs (0 to 9) beside run e6b on the others
t2,dfb7f60 (build of e6),make eco-slew-trial-1.3,+11.36,,+8.01,,0,,,,,"the make target on the e6 ECO database: same split of net11444, DRT-1231 at the same pin retried, clean in the second attempt; new wire 24 nm from a trunk on M4; 21 min at 8 threads; not signed off"
m1_adaptation,a762f27 (model),model/adaptation.py seeds 1 to 8 at three test tones (24 runs),,,,,,,,,,"1,048,576 training vectors per draw; offset spurs of the frozen test tone 12.7 to 19.4 dB lower on every draw; gain and skew image spurs -6.8 to +2.0 dB at 180 LSB 301 cycles (7 of 8 lower), -2.2 to +7.0 dB at 100 LSB 301 cycles (2 of 8), 0.0 to +8.3 dB at 100 LSB 601 cycles (0 of 8); weight error of bins 60 to 67 3.4 to 5.7 dB lower; output without the new options equal to the script before them except the run time; 41 to 66 s a run"
m2_tracking,"a762f27 (model, 1.1 patch)",make release-1.1-source then model/tracking.py seeds 1 to 11,,,,,,,,,,drift case with otrack 1: last window 4.05 dB below to 4.55 dB above the first (higher for seeds 1 4 5 6 9) and at least 19.44 dB under the input; otrack 0 grew 11.65 to 25.86 dB; 1.125 GHz tone left no line in the last window except seed 3 (-92.07 dBFS); no clip; seed 20261223 repeated the t2_tracking figures; 8.5 to 10.2 s a seed
c1,ed77692 (unmended 1.3 copy and 1.0 RTL),bench (new runs),,,,,,,,,,"core_reset_readback and pkt_reset_readback fail on the unmended 1.3 copy at 889 and 800 ps and on the 1.0 RTL: readback answered OK with zeros (pin 3.53 pkt cycles after the header), read of CONTROL answered 349 pkt cycles after its header"
c2,ed77692,"bench, coverage, mutants",,,,,,,,,,"mended 1.3 copy: bench 16 of 16 at 889 ps, coverage 452 of 452 lines and 187 of 187 branches, mutants 27 of 30 and 18 of 20; at 800 ps only random seed 1 fails (reference limit of 3,000 states); benches of 1.0, 1.1 and 1.2 16 of 16"
c3,3ecfcb3,"bench, coverage, mutants at 800 ps",,,,,,,,,,"reference limit 30,000: 12 of 12 bench runs at 800 ps (217 s), coverage 100%; mutants 25 of 30 (4 and 8 survive at 800 ps)"
c4,6e83ce6,"bench, mutants",,,,,,,,,,"run saturation independent of the period: mutants 27 of 30 and 18 of 20 at 800 and at 889 ps; benches of 1.0 and 1.2 16 of 16"
f1,a762f27 (1.3 RTL with the adder change only),ECO check (failed),-10.97,,+6.75,0,0,,,,,"adder keeps joining nodes only: 46,115 cells at synthesis; no failing endpoint at SS after the tree (functional SDC); detailed route clean in 1 h 7 min at 7 threads beside the 1.0 flow, 17.1 GB; ECO check failed on scan_en to SE at -10.97 ps against the flow SDC's one-cycle bound, every functional path at +5.04 ps or more"
f2,8f4cbc3 (clone at /work/f2),detailed route pass 2 (stopped),+4.98 (global route),,+20.06 (global route),0,2918 (90% of pass 2),,,49,,"same inputs as f3 at 8 threads: netlist equal to f3's but for src paths, databases from synthesis to global route byte-equal to f3's, router counts equal (10,009 after pass 1); stopped to give f3 the CPUs"
ci_clean_clone_15,967cf22,place (make test),,,,,,,,,,"make test from a fresh clone with an empty HOME passed (test: 17 passed 0 failed in 81 min 43 s) on 7 CPUs (8 to 14) at the lowest priority beside the routes of f2 and f3; function_1_3 25 min 52 s and function_1_3_889 39 min 45 s"
f3,cbb0851 (development build),sign-off,+9.78,0,+7.23,0,0,6408.6,46878,49,17.54,"release-1.3 with the crossing mends at 8 threads: detailed route clean in 1 h 10 min (17.6 GB); ECO Vt steps, no pin over the slew limit so no split (a split at a 2% margin had left new wire nearer a trunk than the rule's spacing); SIGNOFF FAIL 27 passed, failed clocks (u_table.weights_e4[107]/CLK 63.8 ps at TT against 60) and electrical (stale pending rows only); --only clocks,electrical with the new pending list: electrical PASS, clocks OPEN; power 70.97 mW, IR 1.33%; DEF digest recorded; proof undecided from the write start"
k1,f3 stages with the clock pin move (uncommitted script),ECO route attempt 5 (failed),,,,0,0,,,,,"1.3 ECO split step moved u_table.weights_e4[107]/CLK from clknet_leaf_27 (73.8 um) to clknet_leaf_20 (20.4 um); routes stopped 3 times on DRT-1231, the fourth routed clean but net7754 (routed afresh) ran 24 nm from a trunk on M4 against the rule's 48 nm; a fifth by hand with an obstruction did the same: rule and obstruction had been set after pin_access, which the router did not see"
k2,9ed6872 and 8a507c4 (development build),sign-off,+9.80,0,+7.25,0,0,6408.6,46878,54.3,17.54,"ECO with rule and obstruction before pin_access: 3 route attempts, detailed route clean in 20 min 42 s (17.9 GB), nearest new wire 54 nm from a trunk; first sign-off FAIL (routing, drc, lvs: patches dropped by the extraction before the write); completed by hand from the routed database as 8a507c4 writes it: SIGNOFF PASS 29 passed, clock slew 57.5 ps at TT, power 70.96 mW, IR 1.33%; checks-1.3 PASS; clock-branches-1.3: branch means 39.1 ps SS, 21.9 ps FF"
p1,ee3cf58,proof,,,,,,,,,,"make proof-1.3 on the 1.3 synthesis: write start with both resets held high after the sequence bounded to 9 steps in 431 s, reset start bounded to 12 steps in 796 s; with free resets from the write start the bounded check found the intended difference (a pkt reset drops a waiting readback) at step 9"
ci_clean_clone_16,8a507c4,place (make test),,,,,,,,,,"make test from a fresh clone with an empty HOME passed (test: 17 passed 0 failed in 61 min 13 s) on 7 CPUs (8 to 14) at niceness 10 beside the k3 ECO stage and the k2 sign-off; function 19 min 37 s, flow 25 min 29 s, function_1_3 26 min 57 s"
k3,8a507c4 (development build),ECO stage and 1.3 views,+9.80,0,+7.25,0,0,6408.6,46878,54.3,17.54,"the ECO stage of 8a507c4 from its start by make: same three route attempts and gap (54 nm on M3); final DEF, GDS, database and netlist equal byte for byte to run k2's signed-off files; DEF digest recorded from them; 1.3 views rebuilt, six hand-off SDCs within 1.0 ps of sign-off's, LEF equal to 1.0's"
k2_release_bars,1777195 (k2 and k3 files),sign-off --release,+9.80,0,+7.25,0,0,6408.6,46878,54.3,17.54,"signoff run signoff/hdmc_1_3.toml --release on the k3 files (equal to k2's): SIGNOFF PASS 30 passed, recorded figures compared"
m3_tracking,"fab79e5 (model, 1.1 patch)",runs/m3_spread.py --model tracking seeds 1 to 1000,,,,,,,,,,"otrack clear: offset spurs grew 8.5 to 28.8 dB; otrack set: last window 7.9 dB below to 9.7 dB above the first (578 above, 421 below), at least 11.7 dB under the input; 1.125 GHz line left on 23 draws at -92.07 dBFS; STATUS 0x0 and test tone line -4.5 dBFS in every case; seeds 1 to 100 alone 7.03 below to 7.17 above; 4.9 to 11.2 s a seed; runs/m3_tracking.csv"
m3_adaptation,fab79e5 (model),runs/m3_spread.py --model adaptation seeds 1 to 500 at three test tones (1500 runs),,,,,,,,,,"offset spurs 2.4 to 24.7 dB lower on every draw and tone (smallest falls seed 478); image spurs -8.6 to +4.6 dB at 180 LSB 301 cycles (449 of 500 lower), -8.6 to +11.8 dB at 100 LSB 301 cycles (146), -6.2 to +13.0 dB at 100 LSB 601 cycles (55); weight error of bins 60 to 67 0.2 to 6.5 dB lower; first attempt stopped at seed 7 (weight error -4.48 and -4.49 dB between tones), second with --reuse; 37 to 104 s a run; runs/m3_adaptation.csv"
ci_clean_clone_17,bbd6c8e,place (make test),,,,,,,,,,"make test from a fresh clone with an empty HOME passed (test: 17 passed 0 failed in 48 min 51 s) on 14 CPUs (0 to 13) with nothing else running; function_1_3 16 min 48 s, function_1_3_889 15 min 48 s, flow 19 min 45 s, function_1_2 14 min 30 s (last part to end)"
x1,"3bf16d7 (1.0.1, 1.1.1 and 1.2.1 copies)","sign-off --only design,bench,coverage,mutants",,,,,,,,,,"function checks of the three mended copies on a machine later replaced: PASS each, bench 16 of 16; survivors as in signoff/pending"
x2,3bf16d7 (1.0.1 copy),sign-off --only faults,,,,,,,,,,"both halves of the old RTL planted in the 1.0.1 copy: PASS 2 of 2 (pkt_reset_readback and core_reset_readback fail on them)"
x3,3bf16d7 (1.0 eco database),1.0.1 ECO (GDS),+8.82 (ECO estimate),,+11.88 (ECO estimate),0,0,,,,,"first ECO placement: 8 cells added, 5 removed, 20 nets routed, router clean after 6 passes (17.5 min, 12 threads, 18 GB); sign-off cut off by the machine's replacement"
x4,3bf16d7 (rebuilt bases),1.0.1 ECO and sign-off (FAIL),-5.95,-5.95,+13.23,0,0,6437.4,48967,54.5,9.91,"bases rebuilt from an empty cache, digests of 1.0, 1.1 and 1.2 equal to their records; 1.0.1 DEF equal to run x3's; signoff FAIL: setup at SS into the new AND of readback_pending_q (placed 25 um off its flop), nets_rerouted 256 against a goal of 200"
x5_1_0_1,77dcc8e (eco.tcl places at the register),1.0.1 ECO and sign-off,+8.83,0,+13.23,0,0,6437.4,48967,54.5,9.91,"SIGNOFF PASS hdmc-release_1_0_1 30 passed; router 462 to 0 in 7 passes (20.0 min, 12 threads, 19.1 GB); 8 cells added, 5 removed, 0 moved, 247 nets rerouted; own checks pass; DEF digest recorded"
x5_1_1_1,77dcc8e,1.1.1 ECO and sign-off,+3.28,0,+14.20,0,0,6442.2,49017,54.5,9.93,"SIGNOFF PASS hdmc-release_1_1_1 30 passed; router 106 to 0 in 5 passes (10.7 min, 12 threads, 18.3 GB); 8 cells added, 5 removed, 0 moved, 26 nets rerouted; own checks pass; DEF digest recorded"
x5_1_2_1,77dcc8e,1.2.1 ECO and sign-off,+7.35,0,+5.44,0,0,6106.2,44068,52.3,11.48,"SIGNOFF PASS hdmc-release_1_2_1 30 passed; router 108 to 0 in 4 passes (12.6 min, 8 threads, 16.7 GB); 8 cells added, 4 removed, 0 moved, 25 nets rerouted; own checks pass with 1,012 hold buffers; DEF digest recorded"
ci_clean_clone_18,bb4c56b,place (make test),,,,,,,,,,"make test from a fresh clone with an empty HOME passed (test: 18 passed 0 failed in 43 min 43 s) on 14 CPUs (0 to 13), with the views of 1.0, 1.0.1, 1.1.1 and 1.2.1 built on CPUs 0 to 6 during its first 38 min; crossing_eco 11 min 59 s, function_1_3 and function_1_3_889 14 min 34 s each, flow 16 min 04 s, function_1_2 12 min 40 s (last part to end)"
x6,6c526e4 (x5 files),sign-off --release,,,,,,,,,,"signoff run signoff/hdmc_1_0_1.toml, hdmc_1_1_1.toml and hdmc_1_2_1.toml --release on the run x5 files: SIGNOFF PASS 31 passed each, recorded figures compared"
