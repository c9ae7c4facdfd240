source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_lead.tcl
set ::clock_tree_built 1

# extracted parasitics
# The sign-off command's own extraction of the input, one file a corner, so
# that the repair sees the slack that sign-off will. Extracting in this
# session would leave wires that the router can't read again. The
# constraints are read after it, since the port budgets count from the
# register nearest the mean clock arrival, chosen when they are read: read
# on a netlist without wires, that register arrived 0.18 ns after the
# extracted mean at fast (release_111_init), and a port path read 0.17 ns
# more hold slack than sign-off found.
read_libraries
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/parasitics/$name.spef
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
puts [format "routed: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow)" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene slow]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the routed layout
# Electrical misses first, then setup, then hold without giving up setup.
# Rerouted nets come out longer than their estimates, so new buffers are no
# weaker than buf_2 and the limits keep a margin. A reroute has taken 0.23 ns
# off a repaired path, so setup is repaired to 0.15 ns.
set_dont_use sg13g2_buf_1

# clock pins on the extracted layout
# Sign-off holds each register on a port path to 0.5 ns of the register mean
# at every corner, and clock pins to 150 ps of slew at the typical corner;
# the tree stage judges both on estimates only. Here, with the extraction:
# a port register more than 0.3 ns off the mean at the slow corner moves to
# the leaf of the same clock gate's tree, or of the ungated tree, whose
# buffer arrives nearest the mean, within 100 um and with at most six loads;
# and a tree buffer whose register or gate pins see more than 0.2 ns of slew
# at the slow corner (1.3 to 1.8 times the typical slew on this tree at
# 7375c96) is sized up one step.
sta::worst_slack_cmd max
set mean [mean_clock_arrival clk_core slow]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    incr loads
    if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$driver eq "" || !$registers || $loads > 6} continue
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set root [clock_root $net]
  if {$root eq ""} continue
  set arrival [clock_arrival_at [get_pins [[$driver getInst] getName]/X] slow]
  if {$arrival eq ""} continue
  lassign [$driver getAvgXY] found x y
  lappend leaves [list $net $root $x $y $arrival $loads]
}
set clock_touched [dict create]
set moved_ports 0
set port_worst 0
foreach inst [port_registers] {
  set clock_pin [$inst findITerm CLK]
  set arrival [clock_arrival_at [get_pins [$inst getName]/CLK] slow]
  if {$arrival eq ""} continue
  set off [expr {abs($arrival - $mean)}]
  set port_worst [expr {max($port_worst, $off)}]
  if {$off <= 0.3 || [llength [[$clock_pin getNet] getITerms]] < 3} continue
  set root [clock_root [$clock_pin getNet]]
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  set index 0
  foreach leaf $leaves {
    lassign $leaf net leaf_root leaf_x leaf_y leaf_arrival loads
    set distance [microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
    if {$leaf_root eq $root && $loads <= 6 && $distance <= 100 && $net ne [$clock_pin getNet]} {
      set estimate [expr {abs($leaf_arrival + 0.02 - $mean)}]
      if {$best eq "" || $estimate < [lindex $best 0]} { set best [list $estimate $index] }
    }
    incr index
  }
  if {$best eq "" || [lindex $best 0] > $off - 0.1} {
    puts [format "port register %s %+.3f ns off the mean: no leaf nearer the mean" [$inst getName] [expr {$arrival - $mean}]]
    continue
  }
  set index [lindex $best 1]
  set net [lindex $leaves $index 0]
  dict set clock_touched [[$clock_pin getNet] getName] [$clock_pin getNet]
  dict set clock_touched [$net getName] $net
  # From the second round on the clock nets come held from the round before
  # (below), and a held net refuses the move: lift the hold of the two nets
  # that change. Every clock net is held again before the repair.
  [$clock_pin getNet] setDoNotTouch 0
  $net setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $net
  lset leaves $index 5 [expr {[lindex $leaves $index 5] + 1}]
  puts [format "port register %s %+.3f ns off the mean moves to %s (%.3f ns at its buffer)" \
    [$inst getName] [expr {$arrival - $mean}] [$net getName] [lindex $leaves $index 4]]
  incr moved_ports
}
set resized 0
set slew_worst 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {![regexp {^sg13g2_(s?df|slgcp)} [[[$iterm getInst] getMaster] getName]]} continue
    set vertex [lindex [[get_pins [[$iterm getInst] getName]/CLK] vertices] 0]
    set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
  }
  set slew_worst [expr {max($slew_worst, $worst)}]
  if {$driver eq "" || $worst <= 0.2} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> size] || $size >= 16} {
    puts [format "clock net %s: %.3f ns of slew at slow, driver %s not sized up" [$net getName] $worst $master]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
  puts [format "clock net %s: %.3f ns of slew at slow, %s sized up from %s" [$net getName] $worst [$inst getName] $master]
  incr resized
}
puts [format "clock pins: %d port registers moved (worst %.3f ns off the mean %.3f ns before), %d tree buffers sized up (worst slew %.3f ns at slow before)" \
  $moved_ports $port_worst $mean $resized $slew_worst]

# The clock tree is frozen after its stage, so the repair leaves clock nets
# alone.
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  incr held
}
puts "$held clock nets held"
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 25
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1

# a diode for each macro input or macro-driven gate that a buffer added above
# put on a new net (flow/macro_diodes.tcl)
source $::env(FLOW_DIR)/macro_diodes.tcl
puts "[place_macro_diodes] antenna diodes added at the macros' pins and sinks"
global_connect

# The clock nets are free again once the repair is done, so that the
# antenna repair below can put diodes on them.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 0 }
}

# legalization of the new cells
# Cells that the repair left alone are locked, so that only new and resized
# cells move and fewer nets lose their wires (1,015 against 2,138 nets in the
# first round of run trunk_first).
proc legalize_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new_cells $before
check_placement -verbose

# rerouting
# Every net on a new, resized or moved cell loses its wires, so that the
# router connects it again; the rest keep theirs.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set touched [dict merge $touched $clock_touched]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "$changed cells added, resized or moved; [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# strict antenna estimate at the macro inputs (flow/macro_antennas.tcl)
source $::env(FLOW_DIR)/macro_antennas.tcl
puts "[macro_antenna_guard $::env(REPORTS_DIR)/6_eco_macro_antennas_$::env(ECO_OUTPUT).txt] macro input pins left over the antenna guard limit"

# antennas of the rerouted nets
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_$round.txt] == 0} break
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  legalize_new_cells $before
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}

# fill cells, no decap, after the last round
if {$::env(ECO_OUTPUT) eq "6_final"} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
check_placement -verbose
write_stage $::env(ECO_OUTPUT)
write_def $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).def
