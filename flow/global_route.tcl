source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/4_cts.odb

# routing layers
# Metal1 serves pin access only. Metal2 is derated most: crowding it slows
# detailed routing more than anything else on this kit.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# global route
# Overflow stops the flow here: the congestion report names the crowded
# cells, and the failed database is kept for a look.
pin_access
set congestion $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
  write_stage 5_1_grt_failed
  set file [open $::env(REPORTS_DIR)/5_1_grt_overflow.txt w]
  puts $file "global route failed: $message"
  close $file
  error "global route left overflow ($message); see $congestion"
}
set file [open $::env(REPORTS_DIR)/5_1_grt_overflow.txt w]
puts $file "global route overflow 0"
close $file

# timing repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
source $::env(FLOW_DIR)/macro_diodes.tcl
puts "[place_macro_diodes] antenna diodes placed at the macros' pins and sinks"
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# antennas on global routes
# Diodes go in before detailed routing, so that the router connects them in
# its first pass. The margin leaves room for the detours that the router adds.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_stage 5_1_grt
