# Clock figures of clk_core at every corner of a stage's database:
# register latency min, mean, max and spread, the mean arrival that the
# sign-off constraints read (mean_clock_arrival), the latest macro clock pin,
# and the macro clock lead (that mean arrival less the pin's). The stage report
# gives the lead at slow only, where the plan sets its aim; this report
# repeats that figure and adds typical and fast. It reads the stage report's
# extraction (STAGE_MODE.spef beside the database) and stops without it.
# make clock-corners writes REPORTS_DIR/STAGE_MODE_clock_corners.txt.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_lead.tcl
set stage $::env(STAGE)
set mode $::env(TNR_MODE)
set spef $::env(RESULTS_DIR)/${stage}_$mode.spef
if {![file exists $spef]} { error "no extraction $spef: run the stage report first" }

define_corners slow fast typical
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
foreach lib [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $::env(ADDITIONAL_TYP_LIBS)] {
  read_liberty -corner typical $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast typical} { read_spef -corner $corner $spef }

sta::worst_slack_cmd max
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
set pins [macro_clock_pins]
if {![llength $pins]} { error "no macro clock pin found" }

set file [open $::env(REPORTS_DIR)/${stage}_${mode}_clock_corners.txt w]
puts $file "$stage, mode $mode, clk_core"
foreach corner {slow typical fast} {
  set times {}
  dict for {pin corners} $latencies { lappend times [sta::time_sta_ui [dict get $corners $corner]] }
  if {![llength $times]} { error "no register clocked by clk_core at $corner" }
  set times [lsort -real $times]
  set latest {}
  set latest_pin ""
  foreach pin $pins {
    set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    if {![dict exists $arrivals [list clk_core $corner rise]]} { error "[get_full_name $pin] is not clocked by clk_core at $corner" }
    set arrival [sta::time_sta_ui [dict get $arrivals [list clk_core $corner rise]]]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
  }
  # the lead counts from mean_clock_arrival, as macro_clock_lead does
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set lead_mean [mean_clock_arrival clk_core $corner]
  set line [format "%s register latency min %.3f mean %.3f max %.3f ns, spread %.3f ns, %d registers; mean arrival %.3f ns; latest macro clock pin %.3f ns at %s; macro clock lead %.3f ns" \
    $corner [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] \
    [llength $times] $lead_mean $latest $latest_pin [expr {$lead_mean - $latest}]]
  puts $file $line
  puts $line
}
close $file
