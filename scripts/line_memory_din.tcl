# Line-memory power at typical on a sign-off run's workload activity, and
# the same with the write-data (DIN) pins' activity of other write schemes.
# An estimate: the other schemes change only the DIN pins' toggle density,
# not the logic that would drive them.
#
#   RUN=build/signoff/tnr_sp openroad -no_init -exit -threads 1 scripts/line_memory_din.tcl
#
# RUN is a sign-off run's folder (layout/final.odb, parasitics, power/ports.sdc,
# activity/activity.tcl). Printed, in mW, internal plus switching of the eight
# line memories:
#   measured     the run's activity
#   din_quiet    no DIN pin toggles at all (the floor for any write scheme)
# and for the derivative's 512x64 memories, whose DIN carries the pair
# {newer pixel, older pixel} (cur bits 24..47 and 0..23, ref 32..63 and 0..31):
#   pair_rate    the newer half registered at the odd step, so that the
#                whole word changes once a pair (newer half's density halved)
#   own_writes   as pair_rate, but each memory's DIN changes only at its own
#                writes, one pair in four (all densities a quarter of that)
# A missing activity entry or file stops the script.
set run $::env(RUN)
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach lib [concat $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               [glob $sram_lib_dir/RM_IHPSG13_*_typ_1p20V_25C.lib]] {
  read_liberty $lib
}
read_db $run/layout/final.odb
set spef $run/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

set memories {}
foreach m [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  if {[string match u_lines/lb_* [get_full_name $m]]} { lappend memories $m }
}
if {[llength $memories] != 8} { error "expected 8 line memories, found [llength $memories]" }

proc line_memory_mw {memories} {
  set total 0.0
  foreach m $memories {
    lassign [sta::instance_power $m [sta::cmd_scene]] internal switching
    set total [expr {$total + $internal + $switching}]
  }
  return [format %.3f [expr {$total * 1e3}]]
}

# DIN pins with their bit, memory and measured activity
set din {}
set pair_word 1
foreach m $memories {
  set name [get_full_name $m]
  if {[get_property $m ref_name] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} { set pair_word 0 }
  foreach pin [get_pins -of_objects $m -filter "direction == input"] {
    if {[regexp {^[AB]_DIN\[(\d+)\]$} [get_property $pin lib_pin_name] -> bit]} {
      set key [string map {\\ {} / .} [get_full_name $pin]]
      if {![info exists ::so::activity($key)]} { error "no activity for $key" }
      lappend din [list $pin $bit [string match *lb_cur* $name] $::so::activity($key)]
    }
  }
}
if {![llength $din]} { error "no DIN pins on the line memories" }
puts "line memories: [llength $memories], DIN pins: [llength $din]"
puts "measured mW [line_memory_mw $memories]"

set schemes {din_quiet 0 0}
if {$pair_word} { lappend schemes pair_rate 1 0.5 own_writes 0.25 0.125 }
foreach {label older newer} $schemes {
  foreach entry $din {
    lassign $entry pin bit cur activity
    lassign $activity density duty
    set is_newer [expr {$cur ? ($bit >= 24 && $bit < 48) : ($bit >= 32)}]
    sta::set_power_pin_activity $pin [expr {$density * ($is_newer ? $newer : $older)}] $duty
  }
  puts "$label mW [line_memory_mw $memories]"
}
