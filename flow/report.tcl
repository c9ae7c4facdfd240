source $::env(FLOW_DIR)/common.tcl
load_design $::env(RESULTS_DIR)/3_place.odb
estimate_parasitics -placement
set mode $::env(TNR_MODE)

# setup at the slow corner
set file $::env(REPORTS_DIR)/timing_$mode.txt
report_checks -scenes slow -path_delay max -group_path_count 1 -format end > $file
report_checks -scenes slow -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $file
report_checks -scenes slow -path_delay max -format summary >> $file

# hold at the macro inputs
set macro_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set file $::env(REPORTS_DIR)/macro_hold_$mode.txt
report_checks -scenes slow -path_delay min -to $macro_inputs -group_path_count 3 -format full_clock -digits 3 > $file
report_checks -scenes fast -path_delay min -to $macro_inputs -group_path_count 3 -format full_clock -digits 3 >> $file

# constraint coverage
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $::env(REPORTS_DIR)/check_setup_$mode.txt
