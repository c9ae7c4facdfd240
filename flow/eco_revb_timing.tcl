source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

# sign-off parasitics of the revision B layout, then the constraints, whose
# port budgets count from the register nearest the extracted mean
read_libraries
read_db $::env(RESULTS_DIR)/6_final.odb
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/parasitics/$name.spef
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# the changed cone
set seed_register ""
foreach iterm [[$block findNet u_labeler/issue_seed] getITerms] {
  if {[$iterm isOutputSignal]} { set seed_register [$iterm getInst] }
}
set seed_input [get_pins -of_objects [get_cells [$seed_register getName]] -filter "direction == input && name == D"]
set masked_source [get_pins -of_objects [get_nets loop_masked] -filter "direction == output"]

set report $::env(REPORTS_DIR)/6_eco_timing.txt
set file [open $report w]
proc note {line} {
  puts $line
  puts $::file $line
}
set worst [dict create]
foreach {corner kind} {slow max fast min slow min fast max} {
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  set path [lindex [find_timing_paths -to $seed_input -path_delay $kind -scenes $corner] 0]
  dict set worst "$corner $check" [get_property $path slack]
  note [format "issue_seed %s %s slack %.3f ns" $corner $check [get_property $path slack]]
  set path [lindex [find_timing_paths -through $masked_source -to $seed_input -path_delay $kind -scenes $corner] 0]
  dict set worst "$corner $check from loop_masked" [get_property $path slack]
  note [format "issue_seed from loop_masked %s %s slack %.3f ns" $corner $check [get_property $path slack]]
}
foreach corner {slow fast} {
  foreach kind {max min} {
    note [format "whole design %s %s WNS %.3f ns" $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
      [worst_slack -$kind -scene $corner]]
  }
}
close $file

# paths and electrical misses, as the tool prints them
report_checks -to $seed_input -scenes slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -through $masked_source -to $seed_input -scenes slow -path_delay max -fields {slew cap} -digits 3 >> $report
report_checks -to $seed_input -scenes fast -path_delay min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

dict for {check slack} $worst {
  if {$slack < 0} { error "issue_seed misses $check by [format %.3f [expr {-$slack}]] ns" }
}
