run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth_num_vcs_2,d438724,synthesis,16.2,0,-20.6,,,11840.7,39939,sizing run; SS slack with pin loads and ideal clocks; hold at the inputs before repair; area with macros
synth_num_vcs_4,d438724,synthesis,51.2,0,-20.6,,,13346.9,48370,sizing run; chosen NUM_VCS
synth_num_vcs_6,d438724,synthesis,67.5,0,-20.6,,,14856.4,57415,sizing run
synth,4645c4c,synthesis,90.0,0,-20.6,,,13339.3,48258,NUM_VCS = 4; proved equal to the RTL; early sign-off of the constraints passed
