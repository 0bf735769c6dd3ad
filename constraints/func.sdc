# functional mode, times in ps and loads in fF

# clocks
set core_period 909
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan chains off: the scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# link receive and local inject (west)
set_input_delay {*}$core -max 360 [get_ports rx_*]
set_input_delay {*}$core -min 0 [get_ports rx_*]
set_input_delay {*}$core -max 450 [get_ports inj_*]
set_input_delay {*}$core -min 0 [get_ports inj_*]

# credits to senders (west)
set_output_delay {*}$core -max 410 [get_ports crd_out_*]
set_output_delay {*}$core -min 0 [get_ports crd_out_*]

# link transmit and local eject (east)
set_output_delay {*}$core -max 360 [get_ports tx_*]
set_output_delay {*}$core -min 0 [get_ports tx_*]
set_output_delay {*}$core -max 450 [get_ports ej_*]
set_output_delay {*}$core -min 0 [get_ports ej_*]

# credits from receivers (east)
set_input_delay {*}$core -max 410 [get_ports crd_in_*]
set_input_delay {*}$core -min 0 [get_ports crd_in_*]

# core reset
set_input_delay {*}$core -max 450 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# register ring
set ring_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$ring -max $ring_budget [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan ports, chains 0 to 14 on clk and chain 15 on ring_clk
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max $ring_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# clock domain crossings
# The ring node's request, address and write data reach the core through a two-stage
# synchronizer on the request, with address and data held while it is up. Bounding every
# ring_clk to clk path to one core period keeps the held word settled before the
# synchronized request can use it.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
# the clocks are asynchronous, so the ring to core paths have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge, read data, status and core reset flag go back through synchronizers in
# the ring node, with the read data and status qualified by the synchronized acknowledge.
# One core period bounds their skew far below the ring period that the acknowledge takes.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
# the clocks are asynchronous, so the core to ring paths have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
