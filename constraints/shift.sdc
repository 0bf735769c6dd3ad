# scan shift mode, times in ps and loads in fF

# clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set port_budget [expr {0.4 * $shift_period}]

# core ports: links, credits, local port, core reset, scan enable and chains 0 to 14
# scan_en is left free here, so that its tree is timed to every scan flop and clock gate
# test enable as it switches between shift and capture.
set core_inputs [get_ports {rx_* inj_* crd_in_* rst_n scan_en}]
set core_outputs [get_ports {tx_* ej_* crd_out_*}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $port_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $port_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register ring ports and chain 15
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[15]}]
set ring_outputs [get_ports {ring_out_* scan_out[15]}]
set_input_delay {*}$ring -max $port_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $port_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# clock domain crossings
# No chain crosses between the domains, and the functional crossings through the ring
# node's synchronizers stay asynchronous while shifting. Bounding every ring_clk to clk
# path to one shift period keeps them timed without relating the clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $shift_period
# the clocks are asynchronous, so the ring to core paths have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The same bound holds the core to ring paths (acknowledge, read data, status and the
# core reset flag) to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $shift_period
# the clocks are asynchronous, so the core to ring paths have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
