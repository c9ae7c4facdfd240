source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

# The constraints are read after the extraction, since the port budgets
# count from the register nearest the mean clock arrival and that register
# is chosen when they are read: read before, on a netlist without wires,
# it came out 0.18 ns after the extracted mean at fast (release_111_init),
# and scan_in[5] read +0.08 ns of hold here where sign-off read -0.088 ns.
read_libraries
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/parasitics/$name.spef
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The last ECO round: slew, macro loads and missed hold on the extraction
# The repair rounds buffer and size each net by their own estimate of its
# wire, which the router can exceed two to three times where it takes a
# long net round a congested region, and the nets that a round changes are
# timed on wire-load models (EST-0027). In run branch_full the second round
# left 5 pins over the 1.0 ns slew limit at slow: two new buf_2 wire buffers
# into 1 mm of wire (1.044 ns; 0.684 ns by a placement estimate) and a
# placement buffer, buf_4, whose 874 um net read 0.999 ns before that round
# and 1.001 ns after it, since its estimate (0.350 ns) showed nothing to
# repair. This round reads the sign-off command's extraction of the last
# repair round and mends each signal net whose load pins see more than 0.8
# ns at the slow corner by its measure alone: where the farthest load lies
# over 500 um from the driver, the wire itself is slow, and an
# sg13g2_buf_8 goes halfway between the driver and the loads' centre;
# otherwise the driver is sized up one step, a buffer or inverter to twice
# its drive and another gate to the next drive of its kind. A register or
# a macro is never sized here, and a gate at its largest drive cannot be,
# so their nets are split at any length; nets driven by a port are listed
# and left. (The derivative's release run release_12a left two register
# outputs, labels_used[6] and [7], at 1.175 and 1.035 ns on wires to the
# register file, and the sign-off command failed 11 pins over the 1.0 ns
# limit; release_12h left a sg13g2_nand2_2, the largest nand2, at 1.471 ns
# on 460 um of wire to one buffer. Release 1.1's round leaves no net.)
# The clock tree is not repaired here, setup only where the last repair
# round's rerouting left a miss, and hold only where it is missed (below).
puts [format "routed: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow)" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene slow]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
}

proc next_drive {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+?)_([0-9]+)$} $master -> kind size]} { return "" }
  foreach step {2 4 8 16} {
    if {$step <= $size} continue
    set found [[ord::get_db] findMaster ${kind}_$step]
    if {$found ne "NULL"} { return $found }
  }
  return ""
}

# the nets over the bound, all read before any is changed
sta::worst_slack_cmd max
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    foreach vertex [$pin vertices] {
      set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
    }
  }
  if {$worst > 0.8} { lappend over [list $net $worst] }
}

global_route -start_incremental

# setup missed on the extraction
# A repair round's changes are timed on estimates and its reroute can make
# them slower: in the derivative's release run release_12i each of the three
# rounds added a buffer to a chain for a fanout miss, the router gave the
# third round's sg13g2_buf_2 236 fF of wire, and setup went from +0.083 to
# -0.317 ns at slow with no round left to repair it. Where setup is missed
# on the extraction, its paths are repaired here by sizing and pin swaps
# only: these keep every net's extracted wire, so the repair times them much
# as sign-off will, and only the resized cells move. Release 1.1's last
# round reads +0.090 ns and release_12h's +0.252 ns, which this leaves
# alone.
set setup_before [worst_slack -max -scene slow]
if {$setup_before < 0} {
  set_dont_use sg13g2_buf_1
  repair_timing -setup -setup_margin 0.15 -sequence sizeup,swap -skip_last_gasp
  puts [format "setup on the extraction: %.3f ns before, %.3f ns after sizing" \
    $setup_before [worst_slack -max -scene slow]]
}

set split 0
set sized 0
set left 0
foreach entry $over {
  lassign $entry net worst
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    puts [format "net %s: %.3f ns of slew at slow, driven by a port, left" [$net getName] $worst]
    incr left
    continue
  }
  set fixed_drive [expr {[[[$driver getInst] getMaster] isBlock]
      || [regexp {^sg13g2_(s?df|s?lgcp)} [[[$driver getInst] getMaster] getName]]}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set span 0
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  set next [next_drive [[[$driver getInst] getMaster] getName]]
  set sizable [expr {!$fixed_drive && $next ne "" && [$next getName] ni $::env(DONT_USE_CELLS)}]
  if {$loads && ([microns $span] > 500 || !$sizable)} {
    set x [microns [expr {($driver_x + $sum_x / $loads) / 2}]]
    set y [microns [expr {($driver_y + $sum_y / $loads) / 2}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name slew_split -net_name slew_split_net
    puts [format "net %s: %.3f ns of slew at slow, farthest load %.0f um away, sg13g2_buf_8 at (%.1f, %.1f)" \
      [$net getName] $worst [microns $span] $x $y]
    incr split
    continue
  }
  if {!$sizable} {
    puts [format "net %s: %.3f ns of slew at slow, no load and a driver at its largest drive, left" \
      [$net getName] $worst]
    incr left
    continue
  }
  set inst [$driver getInst]
  puts [format "net %s: %.3f ns of slew at slow, farthest load %.0f um away, %s sized up from %s to %s" \
    [$net getName] $worst [microns $span] [$inst getName] [[$inst getMaster] getName] [$next getName]]
  $inst swapMaster $next
  incr sized
}
puts "slew on the extraction: [llength $over] nets over 0.8 ns, $split split, $sized drivers sized up, $left left"

# macro outputs over their capacitance limit
# A macro cannot be sized up, and the repair rounds leave its output net as
# it is. In the derivative's second pass a label map output drove 72 fF at
# slow on the extraction, over the pin's 64 fF, so an sg13g2_buf_4 goes
# beside the pin, a halo and a little more off the macro, and drives the net.
# The pins are read from the verbose report, since report_check_types
# -violators lists no capacitance miss here (release_111_init left
# label_row's B_DOUT[28] at 64.98 fF), and a pin within 1 fF of its limit
# counts as over, since rerouting beside it can add that much.
sta::redirect_string_begin
report_check_types -max_capacitance -verbose -max_count 200 -digits 4
set report [sta::redirect_string_end]
set near {}
set name ""
foreach line [split $report "\n"] {
  if {[regexp {^Pin (\S+) [\^v] \(corner } $line -> name]} continue
  if {$name ne "" && [regexp {^Slack\s+(-?[0-9.]+)} $line -> slack]} {
    if {$slack < 0.001 && $name ni $near} { lappend near $name }
    set name ""
  }
}
set buffered 0
foreach name $near {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} continue
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set offset [dbu [expr {$::env(MACRO_HALO) + 5}]]
  set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $offset : [$box yMax] + $offset}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$iterm getNet] getName]] \
    -location [list [microns $x] [microns $y]] -buffer_name cap_split -net_name cap_split_net
  puts "pin $name over its capacitance limit on the extraction, sg13g2_buf_4 beside it"
  incr buffered
}
puts "capacitance on the extraction: $buffered macro outputs buffered"

# hold missed on the extraction
# Where the last repair round's rerouting left a hold miss, it is repaired
# here as in the rounds.
set hold_before [expr {min([worst_slack -min -scene fast], [worst_slack -min -scene slow])}]
if {$hold_before < 0.03} {
  repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
  puts [format "hold on the extraction: %.3f ns before, %.3f ns at fast and %.3f ns at slow after" \
    $hold_before [worst_slack -min -scene fast] [worst_slack -min -scene slow]]
}
puts [format "estimated: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow)" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene slow]]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 0 }
}

# a diode for each macro input or macro-driven gate that a buffer added above
# put on a new net (flow/macro_diodes.tcl)
source $::env(FLOW_DIR)/macro_diodes.tcl
puts "[place_macro_diodes] antenna diodes added at the macros' pins and sinks"
global_connect

# legalization of the new and resized cells only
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

# rerouting of every net on a new, resized or moved cell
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

# fill cells, no decap
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_stage $::env(ECO_OUTPUT)
write_def $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).def
