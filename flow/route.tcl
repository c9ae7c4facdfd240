source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/5_1_grt.odb

# entry condition
# Detailed routing takes most of the run and cannot mend timing: stop while
# setup is still more than 0.5 ns short on global routes. Global-route
# estimates read a few tenths of a nanosecond worse than the extracted
# layout on this kit, so a smaller miss is left to the ECO stage.
estimate_parasitics -global_routing
set setup_slack [worst_slack -max]
if {$setup_slack < -0.5} {
  error [format "setup slack %.3f ns on global routes; repair before detailed routing" $setup_slack]
}

# detailed route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
write_stage 5_2_route

# strict antenna estimate at the macro inputs (flow/macro_antennas.tcl)
source $::env(FLOW_DIR)/macro_diodes.tcl
source $::env(FLOW_DIR)/macro_antennas.tcl
puts "[macro_antenna_guard $::env(REPORTS_DIR)/5_macro_antennas.txt] macro input pins left over the antenna guard limit"

# antennas
# Each repair round reruns the router on the nets it touched.
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $::env(REPORTS_DIR)/5_antennas_$round.txt] == 0} break
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
write_stage 5_route
