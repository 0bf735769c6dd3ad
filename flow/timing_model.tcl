source flow/settings.tcl

# One corner a session: with several corners loaded, the fast view would take
# the slow corner's clock to output times.
set corner $::env(HANDOFF_CORNER)
read_libraries
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

if {![info exists ::env(HANDOFF_FLAT_REPORT)]} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_DIR)/${design}_$corner.lib
} else {
  set report [open $::env(HANDOFF_FLAT_REPORT) w]
  puts $report "# worst_slack_max [sta::worst_slack -max]"
  puts $report "# worst_slack_min [sta::worst_slack -min]"
  set path [lindex [find_timing_paths -from [all_inputs] -path_delay min -sort_by_slack] 0]
  puts $report "# input_hold [get_property $path slack] [get_full_name [get_property $path startpoint]]"
  set path [lindex [find_timing_paths -from [all_registers -clock_pins] -path_delay min -sort_by_slack] 0]
  puts $report "# register_hold [get_property $path slack] [get_full_name [get_property $path endpoint]]"

  # clock of each port, from its budget
  set port_clock {}
  foreach port [all_inputs] {
    set path [find_timing_paths -from $port -path_delay max]
    if {$path ne ""} {
      dict set port_clock [get_full_name $port] [list input [get_name [get_property $path startpoint_clock]]]
    }
  }
  foreach port [all_outputs] {
    set path [find_timing_paths -to $port -path_delay max]
    if {$path ne ""} {
      dict set port_clock [get_full_name $port] [list output [get_name [get_property $path endpoint_clock]]]
    }
  }

  # Every port is timed the way the view is written: a budget of 0 against its own
  # clock at the block's clock pin, no uncertainty, ideal slews and the constraints' load.
  set_clock_uncertainty 0 [all_clocks]
  dict for {name entry} $port_clock {
    lassign $entry direction clock
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports [list $name]]
    } else {
      set_output_delay 0 -clock $clock [get_ports [list $name]]
    }
  }

  # ports in the cone of an SRAM
  set srams [get_cells -hierarchical -filter "ref_name == $macro_master"]
  set sram_data_inputs {}
  foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    if {![string match *clk [get_name $pin]]} {
      lappend sram_data_inputs $pin
    }
  }
  set sram_ports {}
  foreach pin [concat [get_fanin -to $sram_data_inputs -startpoints_only] \
                 [get_fanout -from [get_pins -of_objects $srams -filter "direction == output"] -endpoints_only]] {
    if {[string first / [get_full_name $pin]] < 0} {
      dict set sram_ports [get_full_name $pin] 1
    }
  }

  # clock arrival at a port register, early and late
  # A port whose worst path ends at a clock gate's enable has no port register.
  foreach cell [all_registers -edge_triggered] {
    dict set ::registers [get_full_name $cell] 1
  }
  proc register_clock_arrival {pin clock} {
    set clock_pin [get_pins -of_objects [$pin instance] -filter "is_clock == true"]
    if {![dict exists $::registers [get_full_name [$pin instance]]] || [llength $clock_pin] != 1} {
      return {- - -}
    }
    with_output_to_variable text [list report_arrival -digits 3 $clock_pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "flat timing: no rising arrival of $clock at [get_full_name $clock_pin]"
    }
    list [get_full_name [$pin instance]] $early $late
  }

  # flat port timing
  puts $report [join {port direction clock period slack_max slack_min register clock_early clock_late sram} \t]
  dict for {name entry} $port_clock {
    lassign $entry direction clock
    set port [get_ports [list $name]]
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
      set path [find_timing_paths -from $port -path_delay max]
      set register [register_clock_arrival [get_property $path endpoint] $clock]
    } else {
      set path [find_timing_paths -to $port -path_delay max]
      set register [register_clock_arrival [get_property $path startpoint] $clock]
    }
    puts $report [join [list $name $direction $clock $period \
      [get_property $port slack_max] [get_property $port slack_min] {*}$register \
      [dict exists $sram_ports $name]] \t]
  }
  close $report
}
