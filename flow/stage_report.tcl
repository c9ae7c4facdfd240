source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_lead.tcl
set stage $::env(STAGE)
set mode $::env(TNR_MODE)

# libraries with a typical corner for clock slew
define_corners slow fast typical
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
foreach lib [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $::env(ADDITIONAL_TYP_LIBS)] {
  read_liberty -corner typical $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
if {$stage eq "4_cts"} {
  estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  # one file a mode: make runs both modes' reports side by side, and with
  # one shared file a report read it while the other wrote it (STA-1670 in
  # run clock11_c8)
  set spef $::env(RESULTS_DIR)/${stage}_$mode.spef
  write_spef $spef
  foreach corner {slow fast typical} { read_spef -corner $corner $spef }
}

# The constraints come after the parasitics, since the port budgets count
# from the register nearest the mean clock arrival, chosen when they are
# read.
read_sdc $::env(SDC_FILE)

set file [open $::env(REPORTS_DIR)/${stage}_$mode.txt w]
puts $file "$stage, mode $mode"

# slack
foreach corner {slow fast} {
  puts $file [format "%s setup WNS %.3f ns, TNS %.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
  puts $file [format "%s hold WNS %.3f ns, TNS %.3f ns" $corner \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# clock arrival at the registers
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk_core clk_ring} {
  foreach corner {slow fast typical} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] { lappend times [sta::time_sta_ui [dict get $corners $corner]] }
    set times [lsort -real $times]
    puts $file [format "%s %s register latency min %.3f mean %.3f max %.3f ns, spread %.3f ns, %d registers" \
      $clock $corner [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
  }
}
# latency of each trunk tap and of each clock gate hung on the trunk
foreach corner [expr {[dict size [trunk_taps]] ? {slow fast typical} : {}}] {
  dict for {name figures} [group_latencies $corner] {
    puts $file [format "%s group %s latency min %.3f mean %.3f max %.3f ns, %d registers" $corner $name {*}$figures]
  }
}
puts $file [format "macro clock lead %.3f ns (slow, latest macro clock pin against the register mean)" [macro_clock_lead]]

# clock pin slew
sta::redirect_string_begin
foreach pin [concat [sta::all_registers -clock_pins] [macro_clock_pins]] {
  report_slews -scenes typical -digits 4 $pin
}
set slews [sta::redirect_string_end]
set worst 0.0
set worst_pin ""
foreach line [split $slews \n] {
  if {![regexp {^(\S+) \^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $line -> name rise fall]} continue
  set slew [expr {max($rise, $fall)}]
  if {$slew > $worst} { set worst $slew; set worst_pin $name }
}
if {$worst_pin eq ""} { error "no clock pin slew read at the typical corner" }
puts $file [format "typical clock pin slew %.0f ps at %s" [expr {$worst * 1000}] $worst_pin]

# cells by kind
# Tree cells drive clock nets; hold and repair buffers carry the resizer's
# names. Fill is left out of the area, as in the utilization.
set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [string match sg13g2_fill_* [$master getName]]} continue
  set name [lindex [split [$inst getName] /] end]
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {[string match spare_* $name]} {
    set kind spares
  } elseif {$clock || [string match clkload* $name]} {
    set kind "clock tree"
  } elseif {[string match hold* $name]} {
    set kind "hold buffers"
  } elseif {[string match sg13g2_antenna* [$master getName]]} {
    set kind "antenna diodes"
  } elseif {[regexp {^(place|fanout|wire|max_length|rebuffer|split|max_cap|delaybuf)[0-9]} $name]} {
    set kind "repair buffers"
  } else {
    set kind netlist
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict update kinds $kind entry {
    if {![info exists entry]} { set entry {0 0.0} }
    set entry [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $area}]]
  }
}
dict for {kind entry} $kinds {
  puts $file [format "cells %s %d, %.4f mm2" $kind [lindex $entry 0] [expr {[lindex $entry 1] / 1e6}]]
}
close $file

set file $::env(REPORTS_DIR)/${stage}_$mode.txt
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner >> $file
  report_clock_skew -hold -scenes $corner >> $file
  report_clock_latency -scenes $corner >> $file
  report_checks -scenes $corner -path_delay max -group_path_count 1 -format end >> $file
  report_checks -scenes $corner -path_delay min -group_path_count 1 -format end >> $file
}
report_checks -scenes slow -path_delay max -group_path_count 2 -format full_clock_expanded -digits 3 >> $file
report_checks -scenes fast -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
