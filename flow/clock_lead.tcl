# The lead is the register mean at the slow corner less the latest arrival at
# any macro clock pin, both after derates: macro data-in hold sees the late
# macro clock against early data from registers near the mean.
proc macro_clock_lead {} {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk_core slow]
  set latest {}
  foreach pin [macro_clock_pins] {
    set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    if {![dict exists $arrivals {clk_core slow rise}]} { error "[get_full_name $pin] is not clocked by clk_core" }
    lappend latest [sta::time_sta_ui [dict get $arrivals {clk_core slow rise}]]
  }
  return [expr {$mean - [tcl::mathfunc::max {*}$latest]}]
}

proc macro_clock_pins {} {
  set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  return [get_pins -of_objects $macros -filter "name =~ *_CLK && name !~ *BIST*"]
}
