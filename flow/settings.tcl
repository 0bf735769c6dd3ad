# inputs
set design trunkfish_rtr
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set layout_dir $::env(LAYOUT_DIR)
set netlist_file $::env(LAYOUT_NETLIST)
set sdc_file $::env(LAYOUT_SDC)
set liberty_files {}
foreach pattern $::env(LAYOUT_LIBS) {
  lappend liberty_files {*}[lsort [glob $pattern]]
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $platform_dir/lef/fakeregfile_64x64.lef
set macro_master fakeregfile_64x64

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  foreach liberty $::liberty_files {
    read_liberty $liberty
  }
}

# Clock tree, routing and the hand-off views time the slow and the fast corner
# together, with the typical-only SRAM view in both. The ECO stage adds the typical
# corner, to keep hold there as well.
proc read_corner_libraries {{typical 0}} {
  if {$typical} {
    set ::corner_libraries [dict create ss $::env(LAYOUT_LIBS) tt $::env(LAYOUT_LIBS_TYPICAL) \
      ff $::env(LAYOUT_LIBS_FAST)]
  } else {
    set ::corner_libraries [dict create ss $::env(LAYOUT_LIBS) ff $::env(LAYOUT_LIBS_FAST)]
  }
  define_corners {*}[dict keys $::corner_libraries]
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  dict for {corner patterns} $::corner_libraries {
    foreach pattern $patterns {
      foreach liberty [lsort [glob $pattern]] {
        read_liberty -corner $corner $liberty
      }
    }
  }
}

# a constraint that matches nothing stops the stage
# Each pattern of a get_* query in the SDC is looked up on its own, and the stage
# stops after reading when one of them found nothing.
proc read_constraints {sdc} {
  set ::sdc_misses {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query _sdc_$query
    proc $query {args} [string map [list QUERY $query] {
      set flags {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-of_objects -filter -hierarchical_separator}} {
          return [_sdc_QUERY {*}$args]
        } elseif {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
      set found {}
      foreach pattern $patterns {
        set match [_sdc_QUERY {*}$flags -quiet $pattern]
        if {[llength $match] == 0 && "-quiet" ni $flags} {
          lappend ::sdc_misses "QUERY $pattern"
        }
        lappend found {*}$match
      }
      return $found
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename _sdc_$query $query
  }
  if {$status} {
    error $message
  }
  if {[llength $::sdc_misses] > 0} {
    error "constraints: [llength $::sdc_misses] queries match nothing: [join $::sdc_misses {, }]"
  }
}

# The functional constraints hold scan_en at 0. From the clock tree on it is left
# free, so that the shift paths from each flop to the next one's scan input get
# hold repair and scan_en is buffered as a signal. Its setup at the core clock is
# false, because it switches only in test, where the shift mode times it at 10 ns.
proc read_flow_constraints {sdc} {
  read_constraints $sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# cells the layout never adds, the same rules as the restricted library
set dont_use_cells {
  *xp*_ASAP7_75t_* AOI221x1_ASAP7_75t_*
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}

# floorplan
# The outline is frozen with the RTL; its derivation from the frozen netlist is in the plan.
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilization 0.46
set height_over_width 2.0
set core_margin 2.16
set core_width 123.66
set core_height 257.04
set die_width 127.98
set die_height 261.36
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set band_order {ym yp lc xm ep em xp}

# macros
set macro_halo_x 1.08
set macro_halo_y 1.08
set macro_channel_width 6.48
set macro_row_west 10.8
set macro_back_gap 0.108

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_band_margin 0.5

# power
set strap_m5 {-width 0.216 -spacing 0.552 -pitch 3.24 -offset 1.0}
set macro_strap_m5 {-width 0.120 -spacing 0.552 -pitch 2.88 -offset 0.72}
set mesh_m8 {-width 2.000 -spacing 1.000 -pitch 6.0 -offset 1.0}
set mesh_m9 {-width 2.000 -spacing 1.000 -pitch 6.0 -offset 1.0}
set via_cut_pitch 0.114
set stack_max_rows 5
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set supply_voltage_tt 0.70
set bump_pitch 40.0
set bump_size 16.0
set logic_power_target_w 0.150
set sram_power_w 0.0015
set ir_drop_limit_pct 3.0

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set scan_chain_count 16
set scan_column_width 4.32
set port_buffer BUFx2_ASAP7_75t_R

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 60
set clock_gate_group_size 32
set clock_gate_group_span 50
set clock_gate_clusters 4
set clock_gate_leaf_buffer BUFx8_ASAP7_75t_L
set clock_gate_masters {ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set clock_gate_slew 50
set sram_write_clock_buffer BUFx16f_ASAP7_75t_L
set input_clock_gates {u_input_*.u_in_gate.u_icg*}
set input_clock_advance 1
set input_clock_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_flavour SL
set setup_margin 10
set hold_margin 5
set recover_power_margin 25

# routing
set filler_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# extraction
# The router's own extractor reads about 8 % more capacitance on this layout than
# the open extractor that sign-off runs, and put hold at FF 2.5 ps better than
# sign-off did. Routed timing therefore takes its parasitics from the open
# extractor, which gets the layout as DEF. Cut resistances are in ohms per cut.
set extraction_rules $platform_dir/rcx_patterns.rules
set extraction_command {openroad -no_splash -no_init -threads 1 -exit}
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# eco
set eco_rounds 3
set eco_hold_margin 9
set eco_hold_floors {ss 31 tt 19}
set eco_floor_hold_cell BUFx2_ASAP7_75t_R
set eco_setup_margin 35

# options of the layout tool beyond OpenROAD's, from the tool's own folder
set clock_tree_options {}
set clock_leaf_gate_command {list}
set hold_repair_options {}
set eco_repair_options {}
if {[info exists ::env(LAYOUT_TOOL_OPTIONS)]} {
  source $::env(LAYOUT_TOOL_OPTIONS)
}
