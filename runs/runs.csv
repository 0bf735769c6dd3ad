run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth_num_vcs_2,d438724,synthesis,16.2,0,-20.6,,,11840.7,39939,sizing run; SS slack with pin loads and ideal clocks; hold at the inputs before repair; area with macros
synth_num_vcs_4,d438724,synthesis,51.2,0,-20.6,,,13346.9,48370,sizing run; chosen NUM_VCS
synth_num_vcs_6,d438724,synthesis,67.5,0,-20.6,,,14856.4,57415,sizing run
synth,4645c4c,synthesis,90.0,0,-20.6,,,13339.3,48258,NUM_VCS = 4; proved equal to the RTL; early sign-off of the constraints passed
layout_place_first,e035a83,placement,49.0,0,-8.3,0,,15544,60554,first placement of the synthesized netlist; ideal clocks; worst static IR 2.98%; early sign-off of this DEF 5 passed (SIGNOFF PARTIAL)
layout_place_output_region,e035a83,placement,,,,,,,,trial: output registers fenced to the east edge of their bands; detailed placement failed (DPL-0036); dropped
layout_place_local_region,e035a83,placement,-15.2,-19.0,-6.4,1504,,15655,60850,trial: local buffer fenced to the yp lc and xm bands; 20.5% of the die over the routing limit; dropped
layout_place,a01d91b,placement,59.8,0,-7.9,0,,15519,60437,tie cells split after the first placement; ideal clocks; worst static IR 2.87%; floorplan check 6 passed; equivalent to the RTL; scan shift passed 16 chains; early sign-off 5 passed (SIGNOFF PARTIAL)
layout_place_ports,c8ee7f4,placement,68.9,0,18.4,0,,15751,62858,every port buffered (1949 in and 1947 out) and a 0.118 um gap between the back-to-back buffer macros; ideal clocks; early static IR 2.46%
layout_route_first,e87b140,detailed route,15.6,0,10.1,0,18,17021,74896,first route (stage scripts not yet committed); figures at global route after repair; 18 router violations all between the obstructions of abutting buffer macros (slices 1 and 2 of each band); fill stopped on DPL-0050 (no LVT or SLVT fillers)
layout_route,c8ee7f4,final,20.7,0,1.2,0,0,17132,77379,first GDS; hold margin 10 ps; 14294 hold buffers; no ECO needed; sign-off slack 36 of 36 (clk group SS +34.1 ps; FF hold +2.0 ps); electrical 13 of 13; placement macros grid routing passed
layout_route_margin5,c8ee7f4,final,15.9,0,2.1,0,0,16990,75479,trial in a scratch folder with the hold margin at 5 ps (not yet committed): it saved 1900 hold buffers only; routed FF hold -1.4 ps on 3 ends; the ECO round padded 14 ends with 1268 buffers and rerouted 3155 nets
layout_route_missed_only,34d4944,final,26.0,0,2.4,0,0,16787,73151,hold repair limited to failing ends; 10134 hold buffers; ECO round: 19 buffers and 38 nets rerouted (FF hold -0.5 to +2.4 ps); SLVT 1.70%; static IR estimate 2.35%; sign-off slack 36 of 36 (SS setup +37.4 ps; FF hold +1.1 ps on local buffer scan paths); electrical 13 of 13; rebuilt unchanged at a44fa9f
layout_route_eco4,f19f68e,final,26.0,0,4.1,0,0,16791,73201,ECO hold margin 4 ps: 69 cells and 166 nets rerouted; router violations 0; SLVT 1.70%; static IR estimate 2.35%; floorplan check 6 of 6 on the routed DEF; sign-off slack 36 of 36 (SS setup +37.4 ps; FF hold +2.6 ps; TT hold +12.5 ps); electrical 13 of 13; placement macros grid routing passed
signoff_first,b29bfc8,sign-off,37.4,0,2.6,0,775,16791,73201,whole sign-off of build/layout_v2 (RTL cd81129 and flow f19f68e) without the four audit checks; 23 passed; DRC failed on 775 M6.W.2 markers at the M5 to M8 supply stacks; IR 0.41% (power over the whole run); runs/signoff_first.rst
layout_final,e341316,final,33.0,0,4.1,0,0,16728,71522,supply stacks held to five rows of cuts; flow's own timing SS setup +33.0 ps and FF hold +4.1 ps; 0 router violations; SLVT 2.54%; audit 0 removed cells
signoff_final,d7ae224,sign-off,43.3,0,1.4,0,0,16728,71522,whole sign-off of build/layout without the four audit checks; 24 passed and none failed (SIGNOFF PARTIAL); DRC 0 outside the stock rules; IR 2.08%; power 153.6 mW in the workload window; early run on the same DEF passed sdc constrained exceptions; runs/signoff_final.rst
signoff_audit,b29bfc8,sign-off,,,,,,,,the four checks that read the constraint audit (clocks sdc constrained exceptions) on build/layout_v2 alone; all passed after 2 h 1 min; clock skew 33 ps; port skew 10.7 ps; clock slew 44.6 ps; runs/signoff_audit.rst
signoff_fn2,d8a7561,function,,,,,,,,bench coverage and mutants again after the double core reset sweep was added to test=ring_reset; all pass; coverage 100% lines and branches; mutants 28 of 30 and 20 of 20 (survivors 8 and 24 as before)
ci_clean_clone,4fa2f7b,placement,,,,0,,,62865,.ci/run from a clean clone with HOME empty: exit 0 in 10 min 55 s; lock N/A without the locked folder; design bench coverage mutants pass; floorplan check 6 of 6; scan shift and four-state runs pass; placed netlist proved equal to the RTL; early sign-off of the placed DEF passed sdc constrained exceptions
audit_gatesim_final,0258093,final,,,,,,,71522,make audit on build/layout/final.v: 0 removed cells and SLVT 2.54%; make gatesim on the same netlist: 16 chains of 15956 flops shift correctly and 49 control outputs are known after reset
ci_clean_clone_2,78690f6,placement,,,,0,,,,.ci/run from a clean clone with HOME empty after python3 joined its installs: exit 0 in 10 min 19 s; every check as in ci_clean_clone
layout_hold9,8398449,final,33.0,0,9.1,0,0,16813,72688,ECO hold margin 9 ps: make gds rebuilt every stage unchanged up to the route; the ECO stage added 1211 cells on 2470 rerouted nets in two rounds; flow FF hold 4.1 to 9.1 ps and SS setup 33.0 ps; 0 router violations; SLVT 2.50%; audit 0 removed; floorplan check 6 of 6; scan shift and four-state runs pass; hand-off views rebuilt
signoff_pass,8398449,sign-off,43.3,0,5.8,0,0,16813,72688,whole sign-off of build/layout (hold ECO margin 9 ps) with signoff/pending emptied; SIGNOFF PASS: 28 passed; clocks sdc constrained exceptions passed after 2 h 3 min; FF hold +5.8 ps; TT hold +16.5 ps; port skew 12.4 ps; clock slew 36.8 ps; IR 2.08%; power 153.7 mW; DRC 0 outside the stock rules; LVS pass; runs/signoff_pass.rst
ci_clean_clone_3,92efee7,placement,,,,0,,,,.ci/run from a clean clone with HOME empty on the hold ECO layout flow: exit 0 in 10 min 36 s; every check as in ci_clean_clone
ci_clean_clone_4,1313413,placement,,,,0,,,,.ci/run from a clean clone with HOME empty after signoff/pending was emptied: exit 0 in 13 min; every check as in ci_clean_clone
ci_clean_clone_5,967f4c8,placement,,,,0,,,,.ci/run from a clean clone with HOME unset: exit 0 in 9 min 52 s; every check as in ci_clean_clone
layout_final,4585a25,final,26.9,0,9.0,0,0,16601,69544,frozen outline; ECO timed on the open extractor's SPEF; scan chains reordered behind the clock tree with each chain's last flop kept; make gds rebuilt every stage; ECO added 277 cells in two rounds; 7197 hold cells (514 at scan inputs); SLVT 1.32%; audit 0 removed; floorplan check 7 of 7 with the moved outline rejected; scan shift and four-state runs pass; make handoff: abstract check 4 of 4; a clean clone built the same final.def and final.v
signoff_record,4585a25,sign-off,31.8,0,8.6,0,0,16601,69544,signoff run --only every check but clocks sdc constrained exceptions --record on layout_final: 26 passed; PARTIAL; hold SS/TT/FF +28.5/+17.9/+8.6 ps; IR 1.96/2.08%; power 153.8 mW; DRC 0 outside stock rules; LVS pass; mutants 28/30 and 20/20; faults 5 of 5; rebuilt 2 of 2; runs/signoff.csv renewed in 75bf753
ci_clean_clone_6,9bb8830,placement,,,,0,,,,.ci/run from a clean clone with HOME unset on the final flow: exit 0 in 10 min 32 s; lock N/A without the locked folder; design bench coverage mutants pass; floorplan check 7 of 7; scan shift and four-state runs pass; placed netlist proved equal to the RTL; early sign-off of the placed DEF passed sdc constrained exceptions placement
release_1_0,75bf753,sign-off,31.8,0,8.6,0,0,16601,69544,"make signoff SIGNOFF_FLAGS=--release from a clean clone (flow of 4585a25, record of 75bf753): SIGNOFF PASS with 30 passed; N/A lock (no locked folder in the clone) frozen antenna levels; record 20 of 20; faults 5 of 5; rebuilt 2 of 2; port skew 13.7 ps; clock slew 38.0 ps; sign-off 2 h 13 min; runs/release_1_0.rst"
ci_clean_clone_7,3cf7952,placement,,,,0,,,,.ci/run from a clean clone with HOME unset after release 1.0: exit 0 in 12 min 16 s; every check as in ci_clean_clone_6
ci_clean_clone_8,089b72c,placement,,,,0,,,,.ci/run from a clean clone with HOME empty (HOME=): exit 0 in 9 min 40 s; apt-get update and install of make bc git python3; every check as in ci_clean_clone_6
layout_f5,d9f30b0,final,28.0,0,9.1,0,0,17102,69116,make gds from an empty build folder: clk on the west edge; wide gates copied per 24 flops; SRAM write clock gates on a shared BUFx8 per branch two levels up; SLVT trunk; power recovery above 25 ps; repair on global routes without new SLVT; SLVT 0.99%; 6036 hold cells; a clone built in parallel wrote a byte-identical final DEF
signoff_f5,d9f30b0,sign-off,28.2,0,8.5,,,,,signoff run --only slack electrical on layout_f5: PASS; SS setup below 1.0's +31.8 ps (wrap[5] to u_input_ep.pending[14]); hold SS/TT +30.0/+18.4 ps
layout_1_1,f95b678,final,37.5,0,9.1,0,0,17102,69116,layout_f5's routed database through the ECO stage with setup repaired to 35 ps: 179 cells added and 666 nets rerouted in round 1; SLVT 0.99%; audit 0 removed; 6036 hold cells (5393 inputs 257 scan 384 SRAM 2 between registers); floorplan check 7 of 7; scan shift and four-state runs pass; clk latency SS 212.7 to 238.7 ps
signoff_eco1,f95b678,sign-off,38.0,0,8.4,,,,,signoff run --only slack electrical on layout_1_1: PASS; SPEFs used by the clock and loop reports
signoff_record11,f95b678,sign-off,38.0,0,8.4,0,0,17102,69116,signoff run --only every check but clocks sdc constrained exceptions --record on layout_1_1: 26 passed; PARTIAL; lock judged and passed; hold SS/TT/FF +30.0/+18.4/+8.4 ps; IR 1.97/2.08%; power 158.7 mW (clock 13.8 mW); mutants 28/30 and 20/20; faults 5 of 5; 14 figures written to runs/signoff.csv
rebuild_1_0,75bf753,sign-off,,,,,,16601,69544,clean clone of 75bf753 built by make gds: ECO setup and hold figures equal to the release build's; signoff run --only power: 153.76 mW as in release_1_0 (clock buffers 8.1 mW and gates 0.6 mW); early run on its final DEF read 71654 timed endpoints as recorded
early_final_1_1,f95b678,sign-off,,,,,,,,signoff run --early on layout_1_1's final DEF: sdc constrained exceptions pass; 73894 timed endpoints against the record's 71654 (+3.1% from the enable and test enable pins of the gate copies); the constraint audit was recorded again (signoff_audit11)
try_clusters,f95b678,cts,29.4,0,3.7,,,,69008,leaf clusters of the tree builder set to 24 sinks and 60 um: 1853 clock gates and 533 buffers at the clock tree stage against 1216 and 390; stopped there
handoff_1_1,f95b678,hand-off,,,,,,,,make handoff on layout_1_1: views written; abstract check 4 of 4 and faulty copy 3 of 4 fail; timing views within 0.8 ps of flat timing with the derates; audit 0 removed SLVT 0.99%
try_clusters_40,f95b678,cts,29.2,0,4.6,,,,68940,leaf clusters of the tree builder set to 40 sinks and 100 um: 1829 clock gates and 519 buffers; latency 129.4 to 279.7 ps and skew 150 ps in the tree builder's report; stopped there
signoff_audit11,f95b678,sign-off,,,,,,,,signoff run --only clocks sdc constrained exceptions --record on layout_1_1 (1 h 6 min): 4 passed; port register skew 10.0 ps at SS; clock pin slew 38.8 ps at TT; 73894 timed endpoints and 2344 excepted; runs/signoff.csv renewed in 8b56d61 with signoff_record11's figures
release_1_1,8b56d61,sign-off,38.0,0,8.4,0,0,17102,69116,make signoff SIGNOFF_FLAGS=--release in a clean clone beside the locked folder (built at d090da6 then pulled to 8b56d61): SIGNOFF PASS with 31 passed; lock judged and passed; N/A frozen antenna levels; record 20 of 20; faults 5 of 5; rebuilt 2 of 2; sign-off 1 h 10 min; final DEF netlist and scan chains equal to the working build's; make handoff in the clone gave the same views; runs/release_1_1.rst
ci_clean_clone_9,6a1e624,placement,,,,0,,,,.ci/run from a clean clone with HOME empty (HOME=) after release 1.1: exit 0 in 6 min 2 s; apt-get update and install of make bc git python3; lock N/A without the locked folder; design bench coverage mutants pass; floorplan check 7 of 7; scan shift and four-state runs pass; placed netlist proved equal to the RTL; early sign-off of the placed DEF passed sdc constrained exceptions placement
try_1_1_cts,f95b678,cts,,,,,,,,clock report on layout_1_1's 3_cts.odb with placed wires: latest SS register sink 239.5 ps (238.7 on the routed layout); clock network estimate at TT on placed wires with the workload's gate activities 14.2 mW (sign-off 13.77); the same estimate on release 1.0's 3_cts.odb 9.04 mW (sign-off 8.69)
try_copies,07d0e2f,cts,,,,,,,,flow of 07d0e2f with gate copies of 64 48 or 32 flops and the tree builder's gate copying off: 1023 761 764 tree buffers (383 in 1.1) with up to three levels behind each copy; tree builder latency 303-324 279-293 264-292 ps; stopped at the clock tree stage
try_leaf_gates,07d0e2f,cts,,,,,,,,copies of 48 flops with trees on the clock nets only (-clk_nets) or with the gates marked as leaves: no buffers behind the gates but largest clock pin slew 198 and 192.5 ps at SS; latest SS sink 250.3 ps with leaf gates; clock estimate 8.8 and 6.9 mW; the tree builder resized the copies
try_sized_gates,07d0e2f,cts,,,,,,,,copies of 48 40 32 flops within 80 60 60 um as ICGx5 kept through the tree and ICGx8DC after it where slower than 50 ps; 480 677 656 gates; latest SS sink 306.0 285.1 284.9 ps with spreads of 80 to 107 ps; clock estimate 9.2 10.2 9.5 mW; stopped
try_gate_leaves,07d0e2f,cts,,,,,,,,a gate above four BUFx8 leaf buffers of up to 32 flops within 50 um or 24 flops within 40 um: 246 and 310 gates; latest SS sink 261.4 and 263.7 ps; slew 59 ps; clock estimate 8.1 and 8.7 mW; the first was taken
try_no_padding,07d0e2f,cts,,,,,,,,as try_gate_leaves with 32 flops but the nets behind the leaf buffers left out of the tree builder: latest SS sink 288.4 ps with slower leaves; clock estimate 7.9 mW; not taken
try_faster_leaves,c774f6c,cts,,,,,,,,BUFx12 leaf buffers (with and without the nets behind them left out) or ICGx8DC gates with BUFx16f leaves or clusters within 30 um: latest SS sink 260.6 to 299.7 ps; clock estimate 8.9 to 12.2 mW; not taken
try_inputs_on_time,c774f6c,route,44.3,0,7.6,0,0,16477,67316,flow of c774f6c with the input clock gates on time and the SRAM write gates one level early as in 1.1: hold cells 5678 (inputs 3998 SRAM pins 1271 scan 403)
try_inputs_early,c774f6c,route,39.2,0,9.0,0,0,16434,67302,input clock gates one level early and the SRAM write gates one level early: hold cells 5414 (inputs 2772 SRAM pins 2202 scan 424); signoff run --only slack electrical power ir: setup SS +41.9 ps; hold SS TT FF +27.2 +16.3 +8.7 ps; power 152.1 mW with 7.72 mW in the clock network; IR 1.96 and 2.05%
try_write_beside_inputs,c774f6c,route,38.0,0,9.1,0,0,16393,66594,SRAM write gates behind a BUFx16f beside each input clock buffer: hold cells 4976 (SRAM pins 1723); wclk only 2.5 ps ahead of the input registers at FF because the write gate cell takes 36 ps
try_write_from_root,c774f6c,route,40.6,0,9.1,0,0,16263,65264,SRAM write gates behind a BUFx12 at each unit's gates fed from the root net: hold cells 3576 (SRAM pins 0) but the long stubs on the root net delayed every sink by 21 ps (latest SS sink 290.5 ps)
try_hold_cells_x4,c774f6c,route,35.4,0,9.1,0,0,16335,65091,hold repair limited to BUFx4_ASAP7_75t_R: hold cells 3556 against 3581 for 62 um2 more hold cell area; not taken
layout_1_2,c774f6c,eco,36.1,0,9.1,0,0,16275,65116,flow of c774f6c from the frozen netlist to GDS (stages 1 and 2 as in 1.1): 198 register clock gates with 723 leaf buffers and 48 SRAM gates; 3581 hold cells (inputs 2906 scan 420 SRAM pins 246 between registers 9); ECO hold floors SS 31 TT 19 ps padded 36 ends; cell area 10446.9 um2; SLVT 0.76%; make layout-check audit gatesim views pass
clock_report_12,c774f6c,sign-off,,,,,,,,make clock-report on layout_1_2 with signoff_record12's extraction: clk SS 197.1 to 270.3 ps (register mean 239.1 port register mean 230.5 input registers -25.7); TT 148.2 to 203.8 (-17.5); FF 121.0 to 167.5 (-13.5); largest clock pin slew 42.4 ps at TT; read data capture setup +46.4 ps at SS
clock_report_11,22a445e,sign-off,,,,,,,,make clock-report on layout_1_1 with signoff_record11's extraction (report with the input register class of 22a445e): SS 212.7 to 238.7 ps port mean 229.7 input registers +1.5; TT +2.0; FF +2.1
clock_report_10,22a445e,sign-off,,,,,,,,make clock-report on the rebuilt 1.0 layout with its final DEF extracted as the flow's ECO stage extracts (on layout_1_1 that extraction equals sign-off's SPEF but for its date line): SS 285.4 to 310.9 ps port mean 298.0 input registers -2.0; TT -1.3; FF -1.0
signoff_record12,c774f6c,sign-off,37.0,0,8.7,0,0,16275,65116,signoff run --record on layout_1_2 of every check but clocks sdc constrained exceptions (22 min): 26 passed; lock judged; N/A frozen antenna levels record; hold SS TT FF +31.3 +18.8 +8.7 ps; shift setup +4.91 ns; power 151.9 mW with 7.84 mW in the clock network; IR 1.95 and 2.04%; 0 DRC markers outside the stock rules (70526 stock); runs/signoff.csv renewed
rebuild_1_1,8b56d61,eco,37.5,0,9.1,0,0,17102,69116,clean clone of 8b56d61 built by make gds (PNR_THREADS 4): final DEF and final netlist byte for byte those of release_1_1; ECO setup +37.5 and hold +9.1 ps as in the release build
signoff_audit12,c774f6c,sign-off,,,,,,,,signoff run --only clocks sdc constrained exceptions --record on layout_1_2 (57 min): 4 passed; port register skew 39.5 ps at SS (limit 45.45; in_flit registers clocked early on purpose) 32.0 at TT and 28.6 at FF; clock pin slew 42.5 ps at TT; 71954 timed endpoints against 73894 (-2.6% from the 970 fewer gate copies) and 2344 excepted; runs/signoff.csv renewed with signoff_record12 figures
handoff_1_2,c774f6c,hand-off,,,,,,,,make handoff on layout_1_2: views written; abstract check 4 of 4 and faulty copy 3 of 4 fail; timing views within 0.8 ps of flat timing with the derates; audit 0 removed SLVT 0.76%
release_1_2,4cd23d6,sign-off,37.0,0,8.7,0,0,16275,65116,make signoff SIGNOFF_FLAGS=--release in a clean clone beside the locked folder (built at 07fa845 then pulled to 4cd23d6): SIGNOFF PASS with 31 passed; lock judged and passed; N/A frozen antenna levels; record 20 of 20; faults 5 of 5; rebuilt 2 of 2; sign-off 1 h 3 min; final DEF netlist and scan chains equal to the working build's; make handoff in the clone gave the same views; runs/release_1_2.rst
ci_clean_clone_10,46e7da8,placement,,,,0,,,,.ci/run from a clean clone with HOME empty during release 1.2's sign-off run: 6 min 19 s with no failed target; lock N/A without the locked folder; design bench coverage mutants pass; floorplan check 7 of 7; scan shift and four-state runs pass; placed netlist proved equal to the RTL; early sign-off of the placed DEF passed sdc constrained exceptions placement
ci_clean_clone_11,d80212f,placement,,,,0,,,,.ci/run from a clean clone with HOME empty after release 1.2: exit 0 in 6 min 46 s; lock N/A without the locked folder; design bench coverage mutants pass; floorplan check 7 of 7; scan shift and four-state runs pass; placed netlist proved equal to the RTL; early sign-off of the placed DEF passed sdc constrained exceptions placement
lock_pending_12,459823c,sign-off,,,,,,,,signoff run --only lock in a clone beside the locked folder with signoff/pending holding the three missed aims of 1.2 under keys of the project's own: lock 3 of 3 passed (0 pending rows off the locked list); the release run release_1_2 ran before the file existed
ci_clean_clone_12,249d0f7,placement,,,,0,,,,.ci/run from a clean clone with HOME empty after signoff/pending was written: exit 0 in 6 min 36 s; apt-get update and install of make bc git python3; design bench coverage mutants pass; floorplan check 7 of 7; scan shift and four-state runs pass; placed netlist proved equal to the RTL; early sign-off of the placed DEF passed
eco1_first_rule_incremental,4483eb8,detailed route,-652.1,-504532.4,32.1,1589,72852,,,functional ECO of the first 1.3 rule on layout_1_2 (working build); global route after the patch at SS; incremental routing left overflow and detailed routing stopped with 72852 violations; the rule was then revised after design review T1 to T6
eco1_incremental,1725d18,detailed route,-108.0,-76198.1,36.4,634,20579,,,revised rule; 3693 patch cells and 91 registers; repair on global routes at SS; incremental routing left 634 tracks of new overflow and 20579 violations after four rounds
eco1_full_route_free,1725d18,ECO,14.1,0,9.0,0,0,11009.6,70835,every signal net routed again; standing cells free to move in the repairs; SS setup after the timing ECO stage (flow's figure); 21 clock pin slews of new registers over 320 ps; SLVT 5.77%; frozen placement not checked
eco1_nearest_leaf_margin60,1725d18,ECO,-9.8,-30.5,9.3,0,0,10932.0,69919,new registers on the nearest leaf; repair margin 60 and power recovery; 0 limit violations; SLVT 5.63%; standing cells moved by the repairs
eco1_nearest_leaf_margin35,1725d18,ECO,-27.5,-5809.7,9.0,0,0,10946.1,70084,as committed in 1725d18; frozen check failed: 3340 standing cells and 39 clock buffers moved by the repairs
eco1_locked,35e8342,ECO,-69.0,-21350.1,9.1,0,0,10926.8,69848,standing cells locked through every repair (flow of 35e8342); frozen check 11 of 11 passed (5486 cells added; 754 removed; none moved; 47107 nets rerouted); scan shift 16 chains 16047 flops; four-state run and audit pass; SLVT 5.12%
eco1_final,bab9733,ECO,-15.5,-289.8,9.3,0,0,10971.8,70403,final rule (387e818) with the proved patch: 5327 cells and 91 registers; standing cells locked; flow's SS setup after the timing ECO stage; frozen check 11 of 11 passed (7747 added; 2460 removed; none moved; 48095 nets rerouted); all 37769 state points of the routed netlist proved equal to the synthesis of the patched RTL; scan shift 16 chains 16047 flops; four-state run and audit pass; SLVT 7.22%
ci_clean_clone_13,9b5afd0,placement,,,,0,,,,.ci/run from a clean clone with HOME empty after the ECO of 1.3: exit 0 in 6 min 56 s; base lock design bench coverage mutants pass; floorplan check 7 of 7; scan shift and four-state runs pass; placed netlist proved equal to the RTL; early sign-off passed sdc constrained exceptions placement; the ECO configuration's lock design and bench pass on the patched sources
signoff_tb3,387e818,sign-off,,,,,,,,signoff run of the ECO configuration --only design bench coverage mutants on the final patched sources: all pass; 100% of lines and branches; 28 of 30 mutants caught (3 proved equivalent) and 19 of 20 in control logic; bench_aged_wait_cycles 12
signoff_eco1b,bab9733,sign-off,-14.6,-192.6,9.2,,0,10972,70403,signoff run of the ECO configuration on eco1_final; every check but coverage mutants clocks sdc constrained exceptions record: SIGNOFF FAIL with 23 passed; slack fails (31 of 34212 ends); goals fail on setup_slack_ns and power_mw (152.69 mW); frozen equiv rtl gatesim lvs drc routing power ir pass; IR 2.04%
model_1_3,a0193f9,model,,,,,,,,make -k model at two threads in 30 min: every target as expected; the revised 1.3 rule passes its seven targets (least bounds 17 20 11 14 6 6 cycles); the first 1.3 rule and the 1.2 rule fail under the credit gap
ci_clean_clone_14,b28af7f,placement,,,,0,,,,.ci/run from a clean clone with HOME empty after signoff/pending gained the rows of 1.3: exit 0 in 4 min 50 s; apt-get update and install of make bc git python3; base lock design bench coverage mutants pass; floorplan check 7 of 7; scan shift and four-state runs pass; placed netlist proved equal to the RTL; early sign-off passed; the ECO configuration's lock design and bench pass
eco1_timed_cut,69ce73f,ECO,-13.7,-403.0,9.1,0,0,10958.1,70111,timed form of the final rule cut at the allocator's ports (5039 patch cells and 91 registers); repairs on global routes without SLVT and one swap pass (working tree before 7a05898); global route after repair -40.2 ps; flow's SS setup after the timing ECO stage; SLVT 1.67%; standing cells swapped to LVT and SLVT in a trial gained 7 ps
eco1_place_tries,69ce73f,global route,-28.2,-2830.0,35.0,,,,,same patch with other placements of the new cells; repair on global routes at SS: density 0.60 -28.2 ps; 0.50 -32.2; 0.85 timing-driven -68.9; 0.95 -71.8; no global placement -116.3; against -40.2 at 0.70
eco1_cones,7a05898,ECO,35.6,0,9.1,0,0,10919.8,70045,whole cones of the 1463 moving state points copied (12186 cells and 91 registers) at seven threads; global route after repair +17.5 ps; SLVT 1.42%; workload power 152.55 mW (power check); density 0.60 gave +28.5 ps
eco1_cones_lvt_start,7a05898,ECO,37.4,0,9.1,0,0,10883.4,69778,patch SLVT cells started as LVT; global route after repair -26.6 ps; the timing ECO stage took SLVT for 6.43% of the cells
eco1_cones_budget,7a05898,ECO,33.8,0,9.0,0,0,,70061,make build with the threshold stage (SLVT tried as LVT then LVT as RVT; floor 34 ps); SLVT 1.18%; workload power 152.46 and with the RVT pass 152.44 mW; a repair margin of 25 ps or slew and cap margins of 0 at global route read 152.46 mW
signoff_eco1c,7a05898,sign-off,34.2,0,9.0,,,,,signoff --only frozen slack power goals ir electrical on eco1_cones_budget: frozen electrical power ir pass; slack fails only on its pending row; goals fail on the old size bounds and on power 152.46 mW
eco1_cones_shared,282c430,ECO,34.0,0,8.8,0,0,10810.6,68639,make build: whole cones copied and 3930 standing duplicates handing their loads to the patch (11755 cells swept); global route after repair +25.2 ps; timing ECO stage +35.0 ps; threshold stage 617 SLVT to LVT and 4774 LVT to RVT; SLVT 0.29%; all 37769 state points proved; scan shift 16 chains 16047 flops; four-state run and audit pass; workload power 152.38 mW (power check); 91 new registers on 11 clock leaves
ci_clean_clone_15,747481d,CI,,,,,,,,.ci/run from a clean clone with HOME empty: exit 0 in 7 min 18 s; ci-function ci-flow and ci-eco1 (the rule proof 1742 of 1742 points after its self test; lock design bench of the ECO configuration) pass; lock N/A in the clone
signoff_record13a,282c430,sign-off,34.2,0,8.9,,0,10811,68639,whole signoff run of the ECO configuration with --record on eco1_cones_shared: SIGNOFF FAIL with 30 passed; clocks fails on clock pin slew at TT (66.2 ps against 60 at 60 of 16047 pins on the leaves of the new registers); power 152.38 mW; hold FF 8.9 ps; the figures it wrote to runs/signoff.csv were not kept
eco1_cones_final,89a1abe,ECO,33.8,0,8.9,0,0,10827.5,68885,make build: as eco1_cones_shared with the new registers on 48 ungated clock leaves (two at most on each); global route after repair +35.1 ps; timing ECO stage +36.0 ps; threshold stage 585 SLVT to LVT and 6660 LVT to RVT; SLVT 0.26%; worst TT clock pin slew 48.4 ps (flow extraction); all 37769 state points proved; scan shift 16 chains 16047 flops; four-state run and audit pass; workload power 152.38 mW (power check); make eco1-handoff: abstract check 4 of 4 and the timing views equal to flat timing at every port
ci_clean_clone_16,efcfd05,CI,,,,,,,,.ci/run from a clean clone with HOME empty: exit 0 in 5 min 40 s; the rule proof by the equivalence checker EQUIVALENT; lock design bench of the ECO configuration pass; lock N/A in the clone
signoff_record13b,89a1abe,sign-off,33.9,0,8.8,,0,10828,68885,whole signoff run of the ECO configuration with --record on eco1_cones_final (65 min): SIGNOFF FAIL with 30 passed; clocks fails on port register skew (80.6 ps at SS and 57.1 ps at TT against 45.45 for u_switch_alloc.loss_count[40] which ends scan chain 0 and sits on a clock net that also feeds tree buffers); hold SS TT FF 31.0 19.4 8.8 ps; power 152.38 mW; IR 2.04%; clock slew 48.3 ps; mutants 90% (control 85%); frozen 15525 added 11756 removed 61645 nets; 20 figures written to runs/signoff.csv
eco1_leaf_only,89a1abe,ECO,31.1,0,7.7,0,0,,68690,try: new registers only on clock nets without tree buffers (working tree after 89a1abe; not kept); global route after repair +2.6 ps; timing ECO stage took SLVT for 5009 cells; after the threshold stage SLVT 1.08%; setup and hold below the aims
eco1_port_try,8a3c760,ECO,33.9,0,9.2,0,0,,69036,try: as eco1_cones_final with the register that ends scan chain 0 on the leaf of the nearest allocator register (working tree after 8a3c760; not kept); its clock then arrives with the others (flow timing); worst TT clock pin slew 47.9 ps; SLVT 0.28%; workload power 152.45 mW (power check) against the aim of 152.4
ci_clean_clone_17,4fbf081,CI,,,,,,,,.ci/run from a clean clone with HOME empty: exit 0 in 4 min 31 s; the rule proof by the equivalence checker EQUIVALENT; lock design bench of the ECO configuration pass; lock N/A in the clone
eco1_port_first,e14e835,ECO,,,,,,,,try of the port stage (flow/eco1_port.tcl) on eco1_cones_final: every register of a port path beyond 30 ps moved and clock gates read as registers; some hundreds of standing input registers moved; the stage stopped on its own check (u_input_lc in_flit[125] 33.1 ps from the mean after routing); discarded
eco1_port_gated,e14e835,ECO,33.8,0,8.9,0,0,,68885,port stage acting only beyond 45.45 ps: loss_count[40] from 80.6 to 3.8 ps on the nearest leaf _017569__copy5_leaf0 which lies behind a clock gate; the proof of make eco1-checks rejected the netlist (37768 of 37769 points; loss_count[40]/CLK differs); its whole sign-off run stopped; discarded
eco1_port_final,16fdb30,ECO,33.8,0,8.76,0,0,10827.5,68885,make build: eco1_cones_final and the port stage on ungated leaves only; loss_count[40] (end of scan chain 0) from clknet_leaf_15_clk 80.6 ps off the mean at SS to clknet_leaf_140_clk 10.80 um away 6.9 ps off; two clock nets rerouted; 0 routing violations; all 37769 state points proved; scan shift 16 chains 16047 flops; four-state run and audit pass (SLVT 0.26%)
signoff_record13c,16fdb30,sign-off,33.9,0,8.75,,0,10828,68885,whole signoff run of the ECO configuration with --record on eco1_port_final (2 h; the constraint audit ran 108 min beside make eco1-checks): SIGNOFF FAIL with 30 passed; clocks fails only because nothing fails under its pending row trunkfish_rtr_eco1:clocks (remove the row); every clocks item else passes; port register skew 40.8 ps (limit 45.45); clock slew 48.3 ps; hold SS TT FF 31.0 19.4 8.75 ps; power 152.38 mW; IR 2.04%; mutants 90% (control 85%); frozen 11 of 11; 20 figures written to runs/signoff.csv
ci_clean_clone_18,bdd4286,CI,,,,,,,,.ci/run from a clean clone with HOME empty: exit 0 in 12 min 16 s; the rule proof by the equivalence checker EQUIVALENT; lock design bench of the ECO configuration pass; lock N/A in the clone
signoff_pass13,284db5d,sign-off,33.9,0,8.75,,0,10828,68885,whole signoff run of the ECO configuration without --record on eco1_port_final rebuilt from scratch in the working build (56 min): SIGNOFF PASS with 32 passed; N/A antenna levels; clocks 16 of 16 (port register skew 40.8 ps; clock slew 48.3 ps); hold SS TT FF 31.0 19.4 8.75 ps; power 152.382 mW; IR 2.04%; mutants 90% (control 85%); frozen 11 of 11; goals 11 of 11; record 22 of 22; frozen table rebuilt equal to the committed one
signoff_tb4,f263eb8,sign-off,,,,,,,,signoff --only design bench coverage mutants of the ECO configuration with eco/tb.patch checking the VC pointer order of two young heads and the aged pointer order of two aged inputs behind a paused first waiting input: all pass; 100% lines and branches; mutants 28 of 30 and 19 of 20 (before 27 of 30 and 17 of 20); survivors 8 (SRAM gate test enable; no output changes) 27 (ring node holding & done; fault L9) 91 (reset of aged; no output changes); every bench figure unchanged
signoff_gatesim4,f263eb8,sign-off,,,,,,,,signoff --only gatesim of the ECO configuration with the new testbench checks on the ECO netlist: 24 of 24 pass
ring_abort_probe,d1d6711,function,,,,,,,,make ring-abort-probe (listed miss): on the frozen RTL the run +test=ring_abort fails at its first case (a COORD write sent 2 ring cycles after the end of a 5-cycle core reset came back with status 2 and took effect; fault L9); make ring-abort-probe-fixed on a copy of the ring node with raise gated by ~done passes all 192 writes (156 done and 36 refused) in 3.5 s
release_1_3,986917f,sign-off,33.9,0,8.75,0,0,10828,68885,make signoff SIGNOFF_FLAGS=--release in a clean clone of 986917f with an empty build folder beside the locked folder (2 h 15 min; exit 0): base configuration SIGNOFF PASS with 31 passed (record 20 of 20; figures of 1.2; 40 min) and ECO configuration SIGNOFF PASS with 32 passed (lock judged; frozen 11 of 11; goals 11 of 11; record 22 of 22; 51 min); 1.2 final DEF netlist synthesis netlist and scan chains and the ECO final DEF netlist scan chains and frozen table equal to the working build's; rule proof EQUIVALENT; state point proof 0 differ 0 undecided; scan shift 16 chains 16047 flops; four-state run and audit pass; runs/release_1_3.rst
handoff_1_3,986917f,hand-off,,,,,,,,make eco1-handoff in the release clone: abstract check 4 of 4; timing views equal to flat timing at every port; LEF Liberty netlist audit and checks equal to the working build's; SPEF differs in its date line; GDS equal by KLayout's layout comparison
ci_clean_clone_19,7425369,CI,,,,,,,,.ci/run from a clean clone with HOME empty: exit 0 in 7 min 8 s; ci-function ci-flow and ci-eco1 pass (the rule proof by the equivalence checker EQUIVALENT; lock design bench of the ECO configuration pass with the new testbench checks); lock N/A in the clone
lock_pending_13,be38f05,sign-off,,,,,,,,signoff run --only lock of both configurations beside the locked folder with signoff/pending holding the three missed aims of 1.2 the ring node fault L9 and the undecided rule proof self test under keys of the project's own: lock 3 of 3 and 2 of 2 passed; signoff lock LOCK PASS (0 pending rows off the locked list); the release run release_1_3 ran without the file
ci_clean_clone_20,519288a,CI,,,,,,,,.ci/run from a clean clone with HOME empty and signoff/pending holding the misses: exit 0 in 6 min 56 s; ci-function ci-flow and ci-eco1 pass; lock N/A in the clone
rule_selftest_young,131b6d6,equivalence,,,,,,,,the old eco1-rule-equiv-selftest with a wrong form that serves young VCs against the VC pointer: synthesis then the equivalence checker against the plain form; INCONCLUSIVE exit 2 (no relation between the registers found; 1613 points differ; no run reaches a difference) after 568 s of make; the old self test passed on it
equiv_mutant91,131b6d6,equivalence,,,,,,,,make synth of the 1.3 RTL with allocator mutant 91 then make equiv against the 1.3 RTL by hand: INCONCLUSIVE exit 2 after 591 s of the checker; 3 points differ (two refusal count bits and the aged flag of head EM VC 0); no run reaches a difference
formal_proofs_1,5edec72,formal,,,,,,,,make ring-node-proof PASS under 1 s; ring-node-proof-selftest FAIL as expected (owned_holding step 4 and done_owned_holding step 5) under 1 s; alloc-mutant-proof PASS 69 s; alloc-mutant-proof-selftest FAIL as expected (outputs_equal step 2) 59 s; alloc-rule-proof PASS 70 s; eco1-rule-equiv-selftest FAIL as expected (outputs_equal step 2) 61 s; every proof by k-induction closed at its first step
lock_pending_formal,5edec72,sign-off,,,,,,,,signoff run --only lock of both configurations with the rule_proof_selftest row taken off signoff/pending: lock 3 of 3 and 2 of 2 passed
eco2_first,1a71b09,ECO layout,9408.8,0,92.3,,0,,,1.4 ECO with the ~done term alone on eco1_port_final (working build): one AND2 beside the ring node by scripts/eco_rectify.py; ordinary incremental route: 3 nets routed again on M1 to M3 and no other; slacks through the patch at SS setup and FF hold (ps); the design review of this form then found N1
eco2_neighbours,43f1647,ECO layout,9396.0,0,26.1,,0,,,1.4 ECO with flag_previous (AND3 and SDFHx1) at their neighbours' mean with an ordinary incremental route (the stage of 43f1647 without its search for empty sites): 21 violations in the first pass and 10 neighbouring nets moved to clear them (18 nets routed again; up to M7)
eco2_emptiest,43f1647,ECO layout,9357.9,0,28.0,,0,,,the same with the new cells at the emptiest point of an 8 um search: 13 violations in the first pass; 3 neighbouring nets moved (11 nets routed again) and the patch's nets grew onto M6
eco2_held_mean,2bbdf98,ECO layout,,,,,1,,,every other net held as special wiring in a routing session read from the placed DEF; new cells at their neighbours' mean: one short left on M2 where standing M2 wires over the new register hemmed its pins in
eco2_final,2f4b8f5,ECO layout,9389.4,0,26.2,,0,10828,68887,nets held as special wiring; new cells in the nearest sites that no standing M1 or M2 wire crosses (0.7 and 1.8 um from their neighbours' mean): 0 violations after two passes; only the 8 patch nets routed again (M1 to M5); rebuilt byte for byte from the final sources at 9705542
eco2_part3,2f4b8f5,sign-off,33.9,0,8.75,,0,10828,68887,signoff run --only logic timing layout goals on eco2_final: 20 checks passed (goals failed only on the bench figures that the run leaves out); frozen 17 of 17 (cells added 2; removed resized moved 0; nets rerouted 8); hold SS TT FF 31.0 19.4 8.75 ps; power 152.383 mW; IR 2.041%; port register skew 40.8 ps; clock slew 48.3 ps
ci_clean_clone_21,b243e90,CI,,,,,,,,.ci/run from a clean clone with HOME empty: exit 0 in 6 min 30 s; ci-function ci-flow ci-eco1 and ci-eco2 pass (ring node proof and its self test; lock design bench of the 1.4 configuration); lock N/A in the clone
clone_build_14,b243e90,ECO layout,,,,,,,,make eco2-gds eco2-frozen in a clean clone with an empty build folder at four threads (27 min 11 s; exit 0): the 1.2 final DEF; the 1.3 final DEF; the 1.4 synthesis netlist final DEF netlist scan chains and frozen table equal byte for byte to the working build's; the frozen table equal to the committed one
signoff_record14,b243e90,sign-off,33.9,0,8.75,,0,10828,68887,whole signoff run of the 1.4 configuration with --record on eco2_final rebuilt by make in the working build (60 min): SIGNOFF PASS with 31 passed; N/A antenna levels record (20 figures written); lock 2 of 2; frozen 17 of 17 (cells added 2; removed resized moved 0; nets rerouted 8); goals 16 of 16; clocks 16 of 16 (port register skew 40.8 ps; clock slew 48.3 ps); hold SS TT FF 31.0 19.4 8.75 ps; power 152.383 mW; IR 2.041%; mutants 30 of 30 with 3 proved equivalent and 19 of 20 (91 survives); coverage 100%; gatesim 24 of 24; drc 0 with 73056 stock-rule markers not judged; faults 3 of 3
handoff_14_work,28eb246,hand-off,,,,,,,,make eco2-handoff on eco2_final in the working build: abstract check 4 of 4; timing views against flat timing pass at SS TT FF (output arcs within 0.8 ps with the cell derates); flat port timing equal to 1.3's at every port at SS and FF; LEF equal to 1.3's but for the order of its pins; SDC and pin order equal to 1.3's; Liberty differs in its tables' order and area (16331.761 against 16331.309 um2); audit 0 removed cells and SLVT 0.26%
ci_clean_clone_22,28eb246,CI,,,,,,,,.ci/run from a clean clone with HOME empty: exit 0 in 8 min 14 s; ci-function ci-flow ci-eco1 and ci-eco2 pass (ring node proof and its self test; lock design bench of the 1.4 configuration with the N3 to N5 cases); lock N/A in the clone
lock_14,1593657,sign-off,,,,,,,,signoff lock LOCK PASS (0 of 12 locked files changed; no pending rows) and signoff run --only lock of the base 1.3 and 1.4 configurations beside the locked folder without signoff/pending: 3 of 3 and 2 of 2 and 2 of 2 passed
patch_recheck_14,a92bdf9,ECO patch,,,,,,,,the 1.3 and 1.4 patch scripts run again with the SAT solver's command line taken from the make include: build/eco1/patch/edits.tcl and build/eco2/patch/edits.tcl equal byte for byte to the earlier ones (22 min at four threads)
signoff_clone14,97dd358,sign-off,33.9,0,8.75,,0,10828,68887,make signoff-eco2 in a clean clone beside the locked folder with an empty build folder (1 h 30 min; exit 0; not release mode): ring node and allocator proofs with their self tests; 1.2 1.3 and 1.4 layouts built (1.4 final DEF equal to the working build's); eco2-checks pass; whole run of the 1.4 configuration SIGNOFF PASS with 32 passed (lock judged; frozen 17 of 17; goals 16 of 16; record 22 of 22; N/A antenna levels)
ci_clean_clone_23,e0b4ddc,CI,,,,,,,,.ci/run from a clean clone with HOME empty after the SAT solver's command line moved into the make include: exit 0 in 8 min 27 s; ci-function ci-flow ci-eco1 and ci-eco2 pass; every FAIL line in the log is a self test's expected failure; lock N/A in the clone
layout_1_5,8bfd0dc,eco,36.6,0,9.0,0,0,16535,67513,make gds from the 1.5 RTL (age guard of 1.3 ring node fix of 1.4 and route constants registered once) with the flow of 1.2 at four threads (7 min 40 s with synthesis): 49585 synthesized cells; 4883 hold cells (inputs 4069 scan 434 SRAM pins 362 between registers 14); 16 chains of 1060 and 161 flops; flow's end SS setup +36.6 ps FF hold +9.0 ps; final DEF netlist and synthesis netlist equal byte for byte to the first build at f167aaf (whose RTL differed only in a comment)
signoff_try15,4c63037,sign-off,36.8,0,8.46,,0,10707,67513,make signoff on the first 1.5 build (1 h 3 min): SIGNOFF FAIL with 29 passed; failed lock (the 1.4 testbench folded into the locked tb/; since put back with the added runs as patches) and record (figures moved: timed endpoints 71954 to 88690 with scan_en timed in shift; exceptions 10 to 9; cell area; synthesized cells; wire length; two bench figures not yet recorded); every other check passed; shift setup +4.00 ns at SS from scan_en; power 153.01 mW; IR 1.96 and 2.05%
bench_list_15,438ab87,sign-off,,,,,,,,signoff run --only bench coverage mutants (-j 3) on two sign-off lists of 12 with test=coord_write: without random seed=1 100% lines and branches and mutants 30 of 30 and 19 of 20 (91 survives); without link_restart the same mutants but 2 lines uncovered; the first was taken
coord_write_probe_15,438ab87,bench,,,,,,,,make coord-write-probe: test=coord_write on a copy of the RTL with the route constants of 1.0 to 1.4 (tests/route_constants_1_4.patch) fails with 12 VC and 18 route errors of neither position; on the 1.5 RTL it passes in 0.24 s; make bench 14 of 14 pass (figures as 1.4)
handoff_1_5,f167aaf,hand-off,,,,,,,,make handoff on layout_1_5 (3 min): views written one corner a session; abstract check 4 of 4 and faulty copy 3 of 4 fail; timing views within 0.8 ps of flat timing with the derates; audit 0 removed SLVT 0.91%; hold at the inputs without the driving cell +30.1 +8.5 +3.3 ps (crd_in_ym_restart)
clock_report_15,8bfd0dc,sign-off,,,,,,,,make clock-report on layout_1_5 (placement estimate of the wires): clk register pins SS 235.9 to 296.5 ps (mean 264.5; input registers -15.8) TT 177.5 to 224.8 (-10.1) FF 146.2 to 186.8 (-7.4); SRAM clock pins from 142.7 ps at SS; largest clock pin slew 58.2 ps at SS
signoff_record15,8bfd0dc,sign-off,36.8,0,8.46,,0,10707,67513,make signoff SIGNOFF_FLAGS=--record on layout_1_5 rebuilt by make in the working build (1 h 5 min for the sign-off run): SIGNOFF PASS with 30 passed; lock 3 of 3; N/A frozen antenna levels record (20 figures written); hold SS TT FF +33.3 +19.4 +8.46 ps; shift setup +4.00 ns at SS from scan_en to u_input_em.in_route_onehot[2]/SE; port register skew 28.7 ps; clock pin slew 41.1 ps at TT; power 153.01 mW; IR 1.96 and 2.05%; mutants 30 of 30 (3 equivalent) and 19 of 20 (91 survives); coverage 100%; 88690 timed endpoints; proofs of the ring node and mutant 91 with their self tests passed first
ci_clean_clone_15,774d3d1,CI,,,,,,,,.ci/run from a clean clone with HOME empty: exit 0 in 7 min 16 s; ci-function (lock N/A in the clone; design bench coverage mutants pass) and ci-flow pass; make bench 14 of 14 pass; ring node proof and its self test pass; every FAIL line in the log is a self test's expected failure
release_1_5,774d3d1,sign-off,36.8,0,8.46,0,0,10707,67513,make signoff SIGNOFF_FLAGS=--release in a clean clone of 774d3d1 with an empty build folder beside the locked folder (1 h 15 min; exit 0): ring node and mutant 91 proofs with their self tests; layout built; own checks pass; SIGNOFF PASS with 31 passed (lock 3 of 3; record 22 of 22; N/A frozen antenna levels); final DEF netlist synthesis netlist and scan chains equal to the working build; GDS equal but for the time stamps of its 268 library and cell records
handoff_rel_1_5,774d3d1,hand-off,,,,,,,,make handoff in the release clone (2 min): every view equal to the working build's (handoff_1_5) byte for byte but the SPEF's date line; abstract check 4 of 4; timing comparison equal
ci_clean_clone_15b,2cda0ab,CI,,,,,,,,.ci/run from a clean clone of the release record commit with HOME empty: exit 0 in 6 min 29 s; ci-function ci-flow make bench (14 of 14) and the ring node proof with its self test pass; lock N/A in the clone
bench_locked_15,54d91f8,bench,,,,,,,,make bench-locked: the locked runs of tb/ alone on the 1.5 RTL: 10 of 12 pass; test=latency fails with 7 errors (a waiting head leaves 6 cycles after its credit under the age guard against the 9 of 1.2) and test=link_restart with 1 (no flit in flight when CONTROL.configured is cleared); both listed in tb/pending; the revised runs of tests/bench/age_guard.patch pass in make bench and the sign-off
pending_check_15,54d91f8,sign-off,,,,,,,,a clean clone beside the locked folder with tb/pending listing the two locked runs: signoff lock LOCK PASS (0 pending rows off the locked list); signoff run --only lock design and --only bench pass (16 of 16); a release run with the file was not made
ci_clean_clone_15c,a1989eb,CI,,,,,,,,.ci/run from a clean clone with HOME empty after patch joined the installed packages: exit 0 in 6 min 22 s; ci-function ci-flow make bench (14 of 14) and the ring node proof with its self test pass; lock N/A in the clone
coord_write_probe_15b,7e0ef6c,bench,,,,,,,,make coord-write-probe after its patch was written without whole-line comments (from 8bfd0dc to d068807 it stopped at the patch): test=coord_write on a copy of the RTL with the route constants of 1.0 to 1.4 fails with 12 VC and 18 route errors of neither position; the patch also applies to a copy whose comments were reworded
ci_clean_clone_15d,b60caac,CI,,,,,,,,.ci/run from a clean clone with HOME empty: exit 0 in 7 min 52 s; ci-function ci-flow make bench (14 of 14) make coord-write-probe (test=coord_write fails on the 1.0 to 1.4 route constants with 12 VC and 18 route errors) and the ring node proof with its self test pass
