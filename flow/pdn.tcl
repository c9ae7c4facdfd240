source $::env(FLOW_DIR)/common.tcl
load_design $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# supply nets
# The SRAMs' array supply VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails reach TopMetal1 through stacked vias; the TopMetal2 straps
# are the block's supply pins. Strap widths and the 75.6 um pitch are a first
# sizing for the 3% static drop limit on each rail.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macro grid
# The SRAMs' supply pins run upright on Metal4 and their VDD! pins cover only
# the 40 to 47 um next to the pin edge, so the Metal5 straps are close enough
# that each pin edge gets at least one pair.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [[$inst getMaster] getName] }
}
define_pdn_grid -macro -name sram -cells [lsort -unique $srams] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 25.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# supply checks
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend floating [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
if {[llength $floating]} { error "[llength $floating] supply pins unconnected, first [lrange $floating 0 9]" }
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_pdn
