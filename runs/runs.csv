run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth_num_vcs_2,d438724,synthesis,16.2,0,-20.6,,,11840.7,39939,sizing run; SS slack with pin loads and ideal clocks; hold at the inputs before repair; area with macros
synth_num_vcs_4,d438724,synthesis,51.2,0,-20.6,,,13346.9,48370,sizing run; chosen NUM_VCS
synth_num_vcs_6,d438724,synthesis,67.5,0,-20.6,,,14856.4,57415,sizing run
synth,4645c4c,synthesis,90.0,0,-20.6,,,13339.3,48258,NUM_VCS = 4; proved equal to the RTL; early sign-off of the constraints passed
layout_place_first,e035a83,placement,49.0,0,-8.3,0,,15544,60554,first placement of the synthesized netlist; ideal clocks; worst static IR 2.98%; early sign-off of this DEF 5 passed (SIGNOFF PARTIAL)
layout_place_output_region,e035a83,placement,,,,,,,,trial: output registers fenced to the east edge of their bands; detailed placement failed (DPL-0036); dropped
layout_place_local_region,e035a83,placement,-15.2,-19.0,-6.4,1504,,15655,60850,trial: local buffer fenced to the yp lc and xm bands; 20.5% of the die over the routing limit; dropped
layout_place,a01d91b,placement,59.8,0,-7.9,0,,15519,60437,tie cells split after the first placement; ideal clocks; worst static IR 2.87%; floorplan check 6 passed; equivalent to the RTL; scan shift passed 16 chains; early sign-off 5 passed (SIGNOFF PARTIAL)
