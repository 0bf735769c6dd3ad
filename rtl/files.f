rtl/rtr_pkg.sv
rtl/rtr_sync2.sv
rtl/rtr_clock_gate.sv
rtl/rtr_sram_2p_64x64.sv
rtl/rtr_ring_node.sv
rtl/rtr_config.sv
rtl/rtr_vc_buffer.sv
rtl/rtr_input_port.sv
rtl/rtr_local_input.sv
rtl/rtr_switch_alloc.sv
rtl/rtr_crossbar.sv
rtl/rtr_output_port.sv
rtl/trunkfish_rtr.sv
