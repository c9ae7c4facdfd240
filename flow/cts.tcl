source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/clock_lead.tcl
load_design $::env(RESULTS_DIR)/3_place.odb
estimate_parasitics -placement
set db [ord::get_db]
set block [ord::get_db_block]

# macro clock pins
# The macros come off clk_core before the tree is built and are hung on a
# branch of their own from the port afterwards. The register tree is then
# delayed at its root until the macros lead the register mean by the target:
# their data-in hold needs about 1.0 ns, and only a delay ahead of the
# register root adds it without adding skew among the registers.
set core_net [[$block findBTerm clk_core] getNet]
set macro_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
}
foreach iterm $macro_pins { $iterm disconnect }
puts "[llength $macro_pins] macro clock pins taken off clk_core"

# register trees
# Leaves are clustered by six rather than the Liberty limit of eight, which
# leaves every leaf, band 2 included, room for an ECO sink.
set cts_flags {
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  -root_buf sg13g2_buf_16
  -sink_clustering_enable
  -sink_clustering_size 6
  -sink_clustering_max_diameter 60
  -distance_between_buffers 100
  -balance_levels
  -repair_clock_nets
  -apply_ndr none
}
clock_tree_synthesis {*}$cts_flags

# macro branch
# One buffer at the port feeds a buffer for each macro row, and each of those
# a leaf beside every macro's clock pins; repair_clock_nets then cuts the long
# wires. Leaves sit a halo and a little more off the pin edge, in the logic.
set root_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core [$block getCoreArea]
proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}
set macro_trunk [add_buffer clkbuf_macro_root sg13g2_buf_16 [$core xMin] [$root_box yMin] $core_net]
set leaves_by_row [dict create]
foreach {row orientation names} $macro_rows {
  foreach name $names {
    set inst [find_macro [dict get $masters $name] $name]
    set box [$inst getBBox]
    set pins {}
    foreach iterm $macro_pins {
      if {[$iterm getInst] eq $inst} { lappend pins $iterm }
    }
    lassign [[lindex $pins 0] getAvgXY] found x y
    set offset [dbu [expr {$::env(MACRO_HALO) + 5}]]
    set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $offset : [$box yMax] + $offset}]
    dict lappend leaves_by_row $row [list $name $x $y $pins]
  }
}
dict for {row leaves} $leaves_by_row {
  set xs {}
  set ys {}
  foreach leaf $leaves { lappend xs [lindex $leaf 1]; lappend ys [lindex $leaf 2] }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set row_net [add_buffer clkbuf_macro_row$row sg13g2_buf_16 $x $y $macro_trunk]
  foreach leaf $leaves {
    lassign $leaf name x y pins
    set leaf_net [add_buffer clkbuf_macro_$name sg13g2_buf_8 $x $y $row_net]
    foreach iterm $pins { $iterm connect $leaf_net }
  }
}
repair_clock_nets

# register root delay
# Delay cells ahead of the register root raise the lead to the target. Each
# moves every register alike, so skew among them is unchanged.
set lead_target 1.15
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lead [macro_clock_lead]
set delay_count 0
while {$lead < $lead_target} {
  if {[incr delay_count] > 6} { error [format "macro clock lead %.3f ns after 6 delay cells" $lead] }
  set loads {}
  foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkbuf_macro_root"} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net clk_core -load_pins $loads \
    -location [list [microns [$core xMin]] [microns [$root_box yMin]]] \
    -buffer_name clkdly_register_root$delay_count -net_name clk_core_register_root$delay_count
  estimate_parasitics -placement
  set lead [macro_clock_lead]
}
puts [format "macro clock lead %.3f ns, %d delay cells" $lead $delay_count]
write_db /tmp/cts_work/after_cts.odb
