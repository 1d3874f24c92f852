run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
slice-01,ec26f2a,tmr_slice,synth,,,,,,4909,"BUCKETS=32: 38,826 cells, 6,143 flops; 16: 35,632 and 5,755; 64: 44,785 and 6,915; K=10 for 64"
slice-02,ec26f2a,tmr_slice,place,8.3,0,0.1,,,,"SI pins open after the scan swap left 5,937 unconstrained endpoints; SI now reads its own QN until stitched"
slice-03,ec26f2a,tmr_slice,place,,,,,,,"early sign-off failed sdc: no [[timing.port]] budgets; added them, then SIGNOFF PARTIAL"
slice-04,ec26f2a,tmr_slice,repair,14.8,0,10.2,,,5254,"ideal clocks; worst path ingress/count to sweep/scan_index; SLVT 21.3%"
slice-05,ec26f2a,tmr_slice,repair,8.9,0,10.4,,,4884,"BUCKETS=16 and K=10 in the RTL; 5,756 scan flops, chains of 576 at most; SLVT 20.6%; worst path ingress/removal to sweep"
top-01,09ecb09,wabash_tmr,floorplan,,,,,,,"port logic moved from full-width bands into the spine's ends; spine 30.024 um, channels and border 5.13 um"
top-02,09ecb09,wabash_tmr,pdn,,,,,,,"M6 to M9 stacks removed the M8 straps; M7 straps under M9 carry the vias; both nets connected"
top-03,09ecb09,wabash_tmr,repair,-473.6,-359308.3,29.7,,,,"rst_n to expN_valid cannot meet 250 + 590 ps budgets; repair stalled on it; flow leaves that trip out"
top-04,09ecb09,wabash_tmr,repair,-481.2,-955.3,15.3,,,3851,"sign-off constraints, estimated parasitics, ideal clocks; only rst_n to expN_valid and slice 6 rst_n fail; register paths +227 ps at SS"
top-05,fb49013,wabash_tmr,repair,-42.3,-80.8,15.3,,,3849,"expN_valid from its register alone (record top-03); only rst_n to slices 6 and 7 fail (-42.3, -38.4 at SS); FF setup +160.6; SLVT 28.7%"
top-06,09ecb09,wabash_tmr,repair,2.4,0,15.4,,,,"slices reset from a copy of rst_n registered at the south edge; rst_n to slice 6 now +121.9 ps through that register; worst is rst_n to the egress registers; FF setup +168.4; SLVT 22.6%"
slice-06,8d12ad7,tmr_slice,repair,111.5,0,11.2,,,4850,"issue path registered: window valid bits from a thermometer register, one-hot bank reads, sweep grants counted a cycle late; worst register path +156.4 ps (held to window_entry); SLVT 24.8%; run in a scratch folder with the same targets"
slice-10,4e18f4e,tmr_slice,signoff,24.6,0,3.2,0,0,5452,"whole sign-off run, both modes: SIGNOFF PASS; IR drop 0.62%; 14.9 mW with the SRAMs' 1.8 mW each; 314,723 um of wire"
slice-08,9b2b658,tmr_slice,route,24.6,0,3.2,0,0,,"global route without overflow at 26.5%; detailed route to zero violations in 8 iterations, 80 min on 8 threads; 151 hold buffers after global route"
top-07,a19d09b,wabash_tmr,repair,6.1,0,10.1,,,3860,"port buffers (296 in, 180 out), scan_out[86:80] tie-off BUFx2 removed, chains entered and left through buffers, top-module cells placed free; routed slice's abstract (die 261.1 x 727.7 um); ideal clocks"
top-08,a19d09b,wabash_tmr,cts,5.1,0,9.8,,,4178,"trunk of 6 BUFx12 to the root, 9 gates and their enable cones at the root, slices on own pair branches balanced at SS (pins 511-533 ps against 525), top tree delayed by 7 buffers (mean 797 ps SS, 511 FF), 2 far sinks on own chains, 1810 hold buffers; estimated parasitics"
top-09,9b2b658,wabash_tmr,final,-114.2,-336,-20.5,0,0,4518,"trial on the older slice views and trial-A tree; sign-off --only timing,layout: routing, grid, power pass; slack, electrical (gate SE slew 490 ps), clocks (ts_middle_change 92 ps skew), ir (1.70/1.79%) fail; DRT 1964 s"
top-10,a19d09b,wabash_tmr,final,-11.0,-68.8,-13.0,0,0,4445,"built on the routed slice's views; global route 15.6% without overflow, detailed route 0 violations in 25 min 54 s; sign-off --only timing,layout: ir 1.20/1.15% pass, routing pass; slack (scan_in[75] setup, 33 port-input holds), clocks (out_exp_word[20] 69.6 ps early), electrical (one pin 321.6 ps) fail; post-route repair stopped on DRT-1231"
top-11,413c29b,wabash_tmr,eco,8.9,0,-17.5,0,0,,"threshold-voltage ECO on the routed top, flow extraction: 54 setup swaps, 1 slew swap, 6 hold swaps, no wire changed; SS from -23.5 ps, FF hold TNS from -37.4 to -19.5 ps"
top-12,841d325,wabash_tmr,signoff,-8.8,-8.8,-9.6,0,0,4445,"whole sign-off run, both modes: SIGNOFF OPEN (slack and clocks open in signoff/pending); DRC, LVS, IR 1.20/1.15%, levels pass; 500,346 um of wire; 131.1 mW with the slices"
slice-12,79d7ae6,tmr_slice,cts,-115.5,-189.5,18.5,,,,"first clock-gated RTL, root gate at the clk pin: lane1_valid to its enable -115.5 ps at SS, mean register clock 391 ps (314 before); RTL changed to pin registers; stopped after global route"
top-13,c789c96,wabash_tmr,route,-9.6,-24.4,-1.6,0,0,,"frozen RTL, routed slice views: tree balanced by register group (376 buffers), tree nets named apart from buffers; SS -9.6 ps, FF hold -1.6 ps (run 10: -23.5, -17.1); register spread 71 ps (131); detailed route 39 min; no ECO, no sign-off"
slice-11,8c2d8e1,tmr_slice,eco,,,,0,,,"ECO round on 10_route.odb: 45 hold buffers and 1 Vt swap, 110 nets rerouted; DRT 420 and 349 violations after passes 0 and 1, 16 min a pass on 4 threads; ended in pass 2 without a cause found (memory likely); run 09's runaway came from in-session extraction, the top's DRT-1231 from unlocked cells moved by legalization"
slice-13,701e735,tmr_slice,signoff,44.0,0,2.4,0,0,5731,"clock-gated RTL: root gate, 59 balance buffers; flow +37.4 ps SS and +9.0 ps FF hold after routing; sign-off FAIL on electrical only (scan enable slew 332 ps at 14 sweep flops at FF, limit 320); port skew 21.6 ps; 15.03 mW"
top-14,701e735,wabash_tmr,route,-47.0,-102.5,-7.2,0,0,,"clock-gated RTL on slice run 13's views: gates of the edge units delayed ahead of their clock pins (3 or 4 buffers), 606 + 73 balance buffers; groute +2.9 / +19.6 ps; routed -47.0 ps on scan_in[68] into slice 6 (false in func mode), FF hold -7.2 ps; detailed route 48 min; 100 Vt swaps"
slice-14,701e735,tmr_slice,signoff,47.4,0,0.9,0,0,5732,"routed again from run 13's tree with a 10% slew and capacitance margin: SIGNOFF PASS, 28 passed; hold at FF +0.9 ps at sign-off against +9.6 ps in the flow; port skew 21.3 ps; 15.03 mW"
top-14s,3a01a11,wabash_tmr,signoff,3.5,0,-7.2,0,74,,"whole sign-off on slice run 13: SIGNOFF FAIL (routing: 74 faults where the top's scan wires meet the routed slice's obstructions at slices 0 and 1, the top having been floorplanned on the placed abstract; levels: slice run 13 failed); slack open (hold -7.2 ps FF, -0.2 ps TT on scan paths); port skew 47.7 ps; IR 1.16%; 129.7 mW"
top-15,0d5a0c9,wabash_tmr,route,-7.7,-7.7,-11.3,0,0,,"floorplanned on slice run 14's routed views; flow hold margin of 15 ps on scan inputs; groute +3.5 / +19.6 ps; detailed route 5 passes, 39 min; routed func SS -7.7 ps (slice_rst_n to station 0's gate), FF hold -11.3 ps (station 3 to merge scan path, capture leaf +19.6 ps after routing); data-cell and flop ECO 103 swaps left it; clock branch ECO 23 clock cells: +2.5 / +1.1 ps"
top-15s,908f6b8,wabash_tmr,signoff,2.5,0,1.2,0,0,4651,"whole sign-off on slice run 14: SIGNOFF PASS, 29 passed; hold FF and TT +1.2 ps; port skew 48.7 ps (FF); IR 1.00 / 1.16%; 129.75 mW; 502,390 um of wire; no routing fault"
slice-15,9a5585b,tmr_slice,eco-signoff,,,,0,0,,"zero-echo ECO on slice run 14's routed database: 2 new cells, 1 spare, 4 removed, equivalence pass, 72 nets rerouted in two router passes, no marker on a changed net; SIGNOFF PASS, 29 passed"
top-16,c6d9434,wabash_tmr,eco-signoff,2.5,0,1.1,0,,,"top run 15 with slice run 15's views: LEF identical, 0 swaps; SIGNOFF FAIL (crossings, frozen, goals; 27 passed); detail lost with the machine; crossings lacked the scan_in static entry"
release-02,e0d05ee,tmr_slice,signoff,47.4,0,0.9,0,0,,"make signoff from a clean checkout, branches side by side; slice build 83 min and SIGNOFF PASS (29 passed), repeating slice run 14; signoff --release on the slice: SIGNOFF PASS; ECO slice SIGNOFF PASS (30 passed, +47.5 / +0.85 ps); machine stopped in the own checks, logs lost"
release-02,e0d05ee,wabash_tmr,signoff,2.5,0,1.2,0,0,,"same run: top build 55 min, SIGNOFF PASS (30 passed, 129.75 mW), repeating top run 15; ECO top byte for byte the frozen top, SIGNOFF FAIL on frozen (start is the final layout) and goals (not measured); flat timing of both builds pass"
release-03,15ca16e,tmr_slice,signoff,47.4,0,0.9,0,0,,"make signoff from a clean checkout on a machine about half as fast: slice build 167 min, SIGNOFF PASS (29 passed), --release SIGNOFF PASS; ECO slice SIGNOFF PASS (30 passed, +47.5 / +0.85 ps); all figures repeat release run 2; stopped with the session in the ECO top's sign-off"
release-03,15ca16e,wabash_tmr,signoff,2.5,0,1.2,0,0,,"same run: top build 119 min with the same 23 clock-cell swaps, SIGNOFF PASS (30 passed, 129.75 mW, 502,385 um); ECO top byte for byte the frozen top, frozen check still refused by signoff 1.6d"
release-04,c266a43,tmr_slice,route,,,,,,,"make signoff with each step waiting on flag files; slow machine; slice detailed route 15,335 / 2,745 / 2,133 in its first passes as in slice run 14; machine stopped in the slice build, logs lost; hand-off package on release run 3's databases: PASS, 37 files"
mutants-03,b227ccc,tmr_slice,mutants,,,,,,,"make survivor-proofs on a clean clone, 1,945 s: survivors 16 (bank 2's drain enable), 93 (sweep's busy term) and the top's 106 (slice 4's sweep pointer enable) proven equivalent from reset in SBY, each bad input a replayed counterexample; survivor 104 (urgent-scan rule open for rearms) keeps the bank flood (924 cycles, bound 1300) and loses no expiry but moves words up to 1938 cycles beside a backed-up expiry path, so it stays a survivor"
release-05,c266a43,tmr_slice,signoff,47.4,0,0.9,0,0,,"make signoff from a clean checkout on the slow machine: slice build 159 min, SIGNOFF PASS (29 passed); ECO slice build 63 min, SIGNOFF PASS (30 passed) and its first --release: SIGNOFF PASS; stopped with the session in the top's sign-off"
release-05,c266a43,wabash_tmr,route,1.0,0,1.0,0,0,,"same run: top build 105 min, detailed route 8,220 / 765 / 325 / 4 / 0, 103 hold and 23 clock-cell swaps as in release run 3 (flow's own extraction); own checks passed up to the top floorplan; top sign-off SIGNOFF FAIL on routing (29 passed), its rules tool killed out of memory with both top sign-offs, the idle-power check and an ECO slice --release side by side; stopped in the ECO top's sign-off"
release-06,c266a43,tmr_slice,route,,,,,0,,"thread count: release run 5's globally routed slice routed in detail at 14 threads in a new session: 15,335 / 2,745 / 2,133 / 70 / 21 / 10 / 10 / 0 and a DEF equal byte for byte to the 8-thread route; 64 min against 106"
release-06,c266a43,wabash_tmr,route,,,,,0,,"thread count: release run 5's globally routed top routed in detail at 7 threads: 8,220 / 765 / 325 / 4 / 0 and a DEF equal byte for byte to the 6-thread route"
release-06,c266a43,wabash_tmr,signoff,2.5,0,1.2,0,0,,"signoff --release on release run 5's top (commit c1b3424's configuration, -j 8, 67 min): SIGNOFF PASS, 30 passed, the record check passing; the top's first release verdict"
release-06,c266a43,tmr_slice,signoff,47.4,0,0.9,0,0,,"signoff --release on release run 5's slice (-j 4, 55 min): SIGNOFF PASS, 29 passed, setup +47.4 ps, hold +0.86 ps, 15.03 mW"
release-06,c266a43,wabash_tmr,eco-signoff,,,,0,0,,"signoff --release on release run 5's ECO top (-j 7): SIGNOFF FAIL, 29 passed; failed: frozen (sign-off 1.6d reads frozen.start as the final layout itself, also with --only frozen) and goals, which rest on it; both are open tool rows"
release-07,ad307c8,tmr_slice,signoff,47.4,0,0.9,0,0,,"make signoff in one go from a clean checkout (17:27 to 20:47, THREADS=8, ROUTE_THREADS=14): slice build 70 min, signoff --release SIGNOFF PASS (29 passed) in 14 min, 15.03 mW"
release-07,ad307c8,wabash_tmr,signoff,2.5,0,1.2,0,0,,"same run: top build 44 min, signoff --release SIGNOFF PASS (30 passed) in 38 min, 129.75 mW; flat timing PASS (func and shift, SS and FF); every own check and its bad input passed, idle power 11.4% (6.181 of 54.035 mW); hand-off package built; the first make signoff in one go"
release-07,ad307c8,tmr_slice_eco,eco-signoff,47.5,0,0.8,0,0,,"make signoff-eco after make signoff in the same checkout (20:57 to 23:04): ECO bench 28 min, ECO slice 33 min (2 cells added, 72 nets routed again), signoff --release SIGNOFF PASS (30 passed) in 15 min, 15.02 mW"
release-07,ad307c8,wabash_tmr_eco,eco-signoff,2.5,0,1.2,0,0,,"same run: ECO top 2 min, byte for byte the frozen top (check-eco-top-frozen pass, bad input refused); signoff without --release SIGNOFF OPEN (29 passed; open: frozen and goals, tool rows) in 36 min, 129.68 mW; flat timing of the ECO PASS; hand-off package with both designs"
idle-power-side-by-side,d9301f6,wabash_tmr,own-checks,,,,,,,"idle-power check with its two bench builds side by side, on release run 7's final databases at THREADS=4 beside the ECO slice build, with this record's change to the check on top of d9301f6: 53 min against 82, the same 11.4% (6.181 of 54.035 mW) and the same report lines"
top-17,0c92029,wabash_tmr,signoff,9.4,0,4.9,0,0,,"0c92029 with this record's tree-stage change: shared gates that feed the root column's enable cones copied beside the root (10 copies; slice_rst_n's AND for station 0); tree -9.4 to +4.5 ps, groute +3.5 to +3.1 (gate paths +10 to +13 ps); clock-branch ECO 4 swaps instead of 23; sign-off SIGNOFF PASS 30 passed: setup +9.4, hold FF +4.9 / TT +12.5, port skew 38.7 ps, 129.73 mW"
slice-16-markers,90e9aa3,tmr_slice,eco,,,,0,0,,"read-back markers of the routed slice: all 353 are Metal Spacing on M1 (158) and M2 (195), each on one of the 89 clock nets with a CTS non-default rule beside a piece that the router tapered near a pin; the same 353 after a DEF round trip; 0 with the rules taken off for the router (first pass, 4 threads, 15.9 GB)"
slice-16,edf9be0,tmr_slice_eco2,eco-signoff,47.5,0,1.0,0,0,,"E2 in metal alone on the E1 slice: 15-cell cone on 9 free spare gates, ABC equivalence proof, 26 nets changed; router with the clock nets' rules off: 228, 13, 1, 0 violations, 16 min, 17.4 GB; rules and kept wires put back; signoff --release 29 passed, failed only record (no row yet); --record run SIGNOFF PASS 29 passed: base layers, outline and pins unchanged, 0 cells added, removed, resized or moved, 26 nets rerouted (at most 26), 15.02 mW"
release-08,9dab053,tmr_slice,signoff,47.4,0,0.9,0,0,,"make signoff in one go from a clean checkout with E1 and E2 in the chain (14:58 to 19:17, THREADS=8, ROUTE_THREADS=14): slice build 66 min (18.6 GiB), signoff --release SIGNOFF PASS (29 passed) in 14 min, 15.03 mW"
release-08,9dab053,wabash_tmr,signoff,9.4,0,4.9,0,0,,"same run: top build 47 min (21.7 GiB), the top of run 17 again; signoff --release SIGNOFF PASS (30 passed) in 43 min, 129.73 mW; flat timing FAIL: func SS -1.6 ps on slice_rst_n into slice 0's in0_gate enable (the top's sign-off reads +46.0 ps at the slice pin; 112 ps slew there, scalar slice model); the chain 40 of 43 steps, FAIL"
release-08,9dab053,tmr_slice_eco,eco-signoff,47.5,0,0.8,0,0,,"same run: E1 slice 42 min (17.7 GiB), signoff --release SIGNOFF PASS (30 passed) in 17 min"
release-08,9dab053,wabash_tmr_eco,eco-signoff,9.4,0,4.9,0,0,,"same run: E1 top byte for byte the frozen top; signoff SIGNOFF OPEN (29 passed; frozen and goals, tool rows) in 43 min; flat timing FAIL, the same -1.6 ps path"
release-08,9dab053,tmr_slice_eco2,eco-signoff,47.5,0,1.0,0,0,,"same run: E2 slice in metal alone 23 min (16.7 GiB), signoff --release SIGNOFF PASS (30 passed: 0 cells added, removed, resized or moved) in 18 min, 15.02 mW"
release-08,9dab053,wabash_tmr_eco2,eco-signoff,9.4,0,4.9,0,0,,"same run: E2 top byte for byte the E1 top; signoff SIGNOFF OPEN (29 passed; frozen and goals, tool rows) in 46 min; flat timing FAIL, the same -1.6 ps path; hand-off built"
top-18,728382e,wabash_tmr,signoff,2.5,0,1.2,0,0,,"the top without top run 17's root copies (TOP_ROOT_COPIES off), built on release run 8's slice: 23 clock cells swapped as in release run 7; signoff --release SIGNOFF PASS (30 passed): setup +2.5 ps, hold FF +1.19 / TT +1.17 ps, port skew 48.7 ps, 129.75 mW; flat timing PASS in func and shift at SS and FF (func SS +2.5, slices +47.4; hold FF +1.2), release run 7's figures"
top-18-eco2,4f29dbb,wabash_tmr_eco2,eco-signoff,2.5,0,1.2,0,0,,"E1 and E2 tops on top run 18 with release run 8's E1 and E2 slices: both byte for byte their start (stand-in checks pass); E2 top signoff SIGNOFF OPEN (29 passed; frozen and goals, tool rows), setup +2.5 ps, hold +1.17 ps, 129.69 mW; flat timing of E2 PASS (func SS +2.5, slices +47.5; hold FF +1.2)"
release-09,93f5d6c,tmr_slice,signoff,47.4,0,0.86,0,0,,"release 1.1: make signoff in one go from a clean checkout with E1 and E2 in the chain (21:01 to 01:20, THREADS=8, ROUTE_THREADS=14), 43 of 43 steps passed: slice build 70 min (18.6 GiB), signoff --release SIGNOFF PASS (29 passed) in 15 min, 15.03 mW"
release-09,93f5d6c,wabash_tmr,signoff,2.5,0,1.17,0,0,,"same run: top build 49 min (21.7 GiB), 23 clock cells swapped; signoff --release SIGNOFF PASS (30 passed) in 44 min: hold FF +1.19 / TT +1.17 ps, port skew 48.7 ps, 129.75 mW; flat timing PASS in func and shift at SS and FF (func SS +2.5, slices +47.4; hold FF +1.2); machine peak 42.3 GB used"
release-09,93f5d6c,tmr_slice_eco,eco-signoff,47.5,0,0.85,0,0,,"same run: E1 slice 41 min (17.8 GiB), signoff --release SIGNOFF PASS (30 passed) in 19 min"
release-09,93f5d6c,wabash_tmr_eco,eco-signoff,2.5,0,1.17,0,0,,"same run: E1 top byte for byte the frozen top; signoff SIGNOFF OPEN (29 passed; frozen and goals, tool rows, same stop with signoff 1.6d) in 41 min; flat timing PASS"
release-09,93f5d6c,tmr_slice_eco2,eco-signoff,47.5,0,1.04,0,0,,"same run: E2 slice in metal alone 25 min (16.9 GiB), signoff --release SIGNOFF PASS (30 passed: 0 cells added, removed, resized or moved) in 17 min, 15.02 mW"
release-09,93f5d6c,wabash_tmr_eco2,eco-signoff,2.5,0,1.17,0,0,,"same run: E2 top byte for byte the E1 top; signoff SIGNOFF OPEN (29 passed; frozen and goals, tool rows) in 38 min, 129.69 mW; flat timing PASS; hand-off built"
views-01,1338596,tmr_slice,views,,,,,,,"slice views over clock slews 0-80 ps and data slews 0-320 ps with setup and hold measured under the derates (make slice-grid-views) against flat timing on release run 9's databases (make model-error), 200 pins each: setup at SS scalar views +29.1 to +79.0 ps optimistic, grid views +0.9 to +1.5; hold at FF scalar +3.5 to +15.0, grid -0.5 to +0.9; not read by the top or sign-off yet"
top-19,0456cd0,wabash_tmr,groute,4.3,0,19.8,0,,,"the top on the slice's views over input slew with pin limits at the grid's edge (max_transition 320 ps data, 80 ps clk), root copies off, on release run 9's slice: tree -9.4 ps, global route before repair -21.0 / -49.4 ps, after repair setup +4.3 ps, hold SS +25.2 / FF +19.8 ps"
top-19,0456cd0,wabash_tmr,signoff,10.5,0,1.37,0,0,,"same build to GDS (make top-final THREADS=6 ROUTE_THREADS=7, 53 min): routed func setup SS -3.8 ps before the ECO, 11 hold swaps, 3 clock cells swapped; signoff --release SIGNOFF PASS (30 passed) in 46 min: hold FF +1.37 / TT +3.25 ps, port skew 36.7 ps, IR 1.16%, 129.75 mW, 36,145 cells; flat timing PASS (func SS top +10.5, slices +47.4; hold FF +1.4 / +9.6); model-error: views +0.7..+1.5 ps setup SS, -0.5..+0.9 ps hold FF at 200 pins each; largest slice pin slews 261.8 ps data, 152.0 scan, 23.2 clk (SS)"
top-20,0456cd0,wabash_tmr,groute,5.6,0,19.9,0,,,"top run 19 with TOP_ROOT_COPIES=1 (top run 17's ten shared-gate copies at the root): tree +4.5 ps, global route before repair -15.0 / -25.5 ps, after repair +5.6 ps, slice 0's rst_n +29.5 ps through the views over input slew"
top-20,0456cd0,wabash_tmr,signoff,5.9,0,-0.20,0,0,,"same build to GDS (53 min beside top run 19): 15 hold swaps, 4 clock cells swapped, flow hold FF -1.6 ps after the ECO; signoff --release SIGNOFF FAIL (29 passed; slack: hold FF -0.2 ps, out_exp_word[175] to slice_rst_n SI), port skew 52.2 ps; flat timing FAIL (hold FF -0.2 ps), but slice_rst_n into slice 0 +26.1 ps (release run 8: -1.6); copies stay off"
top-19-eco,0c55996,wabash_tmr_eco,eco-signoff,10.5,0,1.37,0,0,,"E1 and E2 tops on top run 19 with release run 9's E1 and E2 slices and their views written again over input slew: no cell swapped, both byte for byte their start (frozen check stops again, tool rows stay); E1 top signoff SIGNOFF OPEN (29 passed; frozen and goals) in 48 min, flat timing PASS (+10.5 / +47.5 ps, hold +1.4 / +9.6), model-error as the frozen pair's"
top-19-eco2,750e682,wabash_tmr_eco2,eco-signoff,10.5,0,1.37,0,0,,"same: E2 top signoff SIGNOFF OPEN (29 passed; frozen and goals) in 47 min, flat timing PASS with the same figures, model-error as the E1 pair's; hand-off of all three designs with the views over input slew, 55 files in 148 s"
release-10,2204be7,tmr_slice,signoff,47.4,0,0.86,0,0,,"release 1.2: make signoff in one go from a clean checkout, scan_en timed in shift mode at both levels (16:05 to 21:07, THREADS=8, ROUTE_THREADS=14), 46 of 46 steps passed: slice build 101 min (18.6 GiB), signoff --release SIGNOFF PASS (29 passed) in 19 min; scan_en in shift: 5,868 endpoints, setup SS +3,281.4 ps, hold FF +9.0 ps; timed endpoints 24,628 to 30,496 (runs/signoff.csv renewed by --only timing --record)"
release-10,2204be7,wabash_tmr,signoff,10.5,0,1.37,0,0,,"same run: top build 55 min (22.1 GiB), 3 clock cells swapped; signoff --release SIGNOFF PASS (30 passed) in 43 min: hold FF +1.37 / TT +3.25 ps, port skew 36.7 ps, IR 1.16%, 129.75 mW; scan_en in shift: 4,713 endpoints, setup SS +2,632.0 / hold FF +30.2 ps, flat +2,630.2 / +30.7 ps; flat timing PASS; model-error views +0.7..+1.5 setup SS, -0.5..+0.9 hold FF; machine peak 42.0 GB used"
release-10,2204be7,tmr_slice_eco,eco-signoff,47.5,0,0.85,0,0,,"same run: E1 slice 44 min (17.9 GiB), signoff --release SIGNOFF PASS (30 passed) in 18 min; scan_en setup SS +3,281.8 / hold FF +8.8 ps"
release-10,2204be7,wabash_tmr_eco,eco-signoff,10.5,0,1.37,0,0,,"same run: E1 top byte for byte the frozen top; signoff SIGNOFF OPEN (29 passed; frozen and goals, tool rows, same stop with signoff 1.6d) in 40 min; flat timing and model-error PASS; scan_en as the frozen top's"
release-10,2204be7,tmr_slice_eco2,eco-signoff,47.5,0,1.04,0,0,,"same run: E2 slice in metal alone 26 min (16.8 GiB), signoff --release SIGNOFF PASS (30 passed: 0 cells added, removed, resized or moved) in 19 min, 15.02 mW; scan_en setup SS +3,281.7 / hold FF +9.0 ps"
release-10,2204be7,wabash_tmr_eco2,eco-signoff,10.5,0,1.37,0,0,,"same run: E2 top byte for byte the E1 top; signoff SIGNOFF OPEN (29 passed; frozen and goals, tool rows) in 35 min, 129.69 mW; flat timing and model-error PASS; hand-off built"
mutants-04,261bde2,wabash_tmr,mutants,,,,,,,"bench requires both evtN_ready up 281 cycles after reset: clear_finish inverted in every slice fails 12 of 12 runs (ready at 264), in slice 0 or 7 alone passes 12 of 12 (no port shows it); CI function checks at both levels PASS, mutants 29/30 and 17/20 at both"
