# gatesyn script for trunkfish_rtr, run from the repository root by tools/synth.mk

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set netlist $::env(SYNTH_NETLIST)
set_thread_count $::env(SYNTH_THREADS)

# restricted libraries at the slow corner, then the macro view, which has other units
foreach library [lsort [glob -directory $::env(SYNTH_LIB_DIR) *_SS_*.lib]] {
    read_liberty $library
}
read_liberty $::env(SYNTH_MACRO_LIB)

# flip-flops that have a scan twin, and no inferred clock gates or latches
set_dont_use $::env(SYNTH_DONT_USE)

# register names and values as written, for the equivalence and sign-off rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# modules kept whole, for the functional ECO's cut at their ports
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

set handle [open $::env(SYNTH_FILES)]
set listing [read $handle]
close $handle
set sources {}
foreach line [split $listing "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
read_rtl -top $top -parameter NUM_VCS=$::env(SYNTH_NUM_VCS) {*}$sources
link_design $top

# always-enabled clock gates would otherwise be dissolved
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# A further 5% late derate, on top of the constraints' own, keeps slack in the allocator
# loop for the wire that placement adds. It cost 0.3% more cells at the first sizing.
set_layout_estimate -figures {derate 0.05}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

write_netlist $netlist
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
