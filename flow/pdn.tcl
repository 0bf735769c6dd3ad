# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 rise to M5 straps, which meet the M8 and M9 mesh. M8 and M9
# carry no signals, and the die's micro-bumps land on the M9 straps. The strap sizes
# were set by the early IR run of the placement stage.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M8 {*}$mesh_m8 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 {*}$mesh_m9 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cuts from M5 up stand 0.114 um apart, since the default via arrays break the V6
# and V8 spacing rules. The stack from M5 to M8 is held to a few rows of cuts, because
# its M6 landing takes the array's height and M6 may be at most 0.64 um wide across.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $via_cut_pitch -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_cut_pitch

# macro grid
# The macros' supply pins are M4 bars across the whole width. M5 straps over each
# macro join them and meet the M8 mesh.
define_pdn_grid -name buffers -macro -cells $macro_master -voltage_domains CORE -starts_with POWER \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid buffers -layer M5 {*}$macro_strap_m5
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M8} -cut_pitch $via_cut_pitch -max_rows $stack_max_rows

pdngen

# supply checks
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
