source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_design $::env(ECO_BASE)
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "[$inst getName] is $master where the revision B change expects $pattern"
  }
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# net ahead of any buffers that drive it
proc source_net {net} {
  while {[is_buffer [set inst [driver $net]]]} {
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# the net and every buffered copy of it
proc copies {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend found {*}[copies [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# cells, macros and wires before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# A clock net's wire is compared entry by entry, any other net's by its size.
proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set key [list [$wire length] [$wire count]]
  if {[$net getSigType] eq "CLOCK"} {
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend key [$wire getOpcode $index] [$wire getData $index]
    }
  }
  return $key
}
set wires [dict create]
foreach net [$block getNets] {
  dict set wires [$net getName] [wire_key $net]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# seed register and its hold mux
# Synthesis folded the loop-step enable into an o21ai ahead of D: A1 is the
# inverted loop step, B1 holds the register, A2 takes the inverted next seed.
set seed_register [driver [$block findNet u_labeler/issue_seed]]
set hold_mux [driver [[$seed_register findITerm D] getNet]]
expect_master $hold_mux sg13g2_o21ai_*
set hold_gate [driver [[$hold_mux findITerm B1] getNet]]
if {[[$hold_gate findITerm B] getNet] ne [[$seed_register findITerm Q] getNet]
    && [[$hold_gate findITerm A] getNet] ne [[$seed_register findITerm Q] getNet]} {
  error "[$hold_mux getName] B1 does not hold [$seed_register getName]"
}
set seed_term [[$hold_mux findITerm A2] getNet]
set term_gate [driver $seed_term]
expect_master $term_gate sg13g2_a22oi_*

# keep terms of the a22oi, the partners of loop_high
set keep {}
foreach {first second} {A1 A2 B1 B2} {
  set high {}
  foreach pin [list $first $second] other [list $second $first] {
    if {[string match loop_high* [[source_net [[$term_gate findITerm $pin] getNet]] getName]]} {
      lappend high $pin
      set partner $other
    }
  }
  if {[llength $high] != 1} {
    error "[$term_gate getName] pins $first and $second do not pair a loop_high bit with a keep term"
  }
  lappend keep [[$term_gate findITerm $partner] getNet]
}

# A new cell needs a site that fill holds. The fill goes, the cell is legalized
# with every other cell locked, and the rows are filled again; fill carries
# its row and site in its name, so only the fill beside the cell changes.
proc new_cells {known} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc legalize {cells} {
  set free [dict create]
  foreach inst $cells { dict set free [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
# spare group
# Both gates come from one group, the one with the shortest new wires.
proc free_spare {group master} {
  set inst [[ord::get_db_block] findInst spare_${group}_[string map {sg13g2_ {}} $master]]
  if {$inst eq "NULL"} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return "" }
    if {[$iterm isInputSignal] && [$net getName] ne "spare_low_$group"} { return "" }
  }
  return $inst
}
set best {}
for {set group 0} {[$block findInst spare_tie_$group] ne "NULL"} {incr group} {
  set or_gate [free_spare $group sg13g2_o21ai_1]
  set and_gate [free_spare $group sg13g2_and2_1]
  if {$or_gate eq "" || $and_gate eq ""} continue
  set cost [expr {[distance $or_gate [driver [lindex $keep 0]]] + [distance $or_gate [driver [lindex $keep 1]]]
                  + [distance $or_gate $and_gate] + [distance $and_gate $term_gate] + [distance $and_gate $hold_mux]}]
  if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $group $or_gate $and_gate] }
}
if {$best eq ""} { error "no spare group has a free o21ai and and2" }
lassign $best cost group or_gate and_gate

# Every group lies in band 2. Where the seed register was placed in another
# band, the group's wires would add nanoseconds to the label loop's path, so
# both gates are moved beside the hold mux. Groups 458 um and 576 um of new
# wire away met setup at issue_seed, and one 4,409 um away missed it by
# 3.8 ns.
set spare_reach_um 1000.0
set moved {}
if {[microns $cost] > $spare_reach_um} {
  remove_fillers
  lassign [$hold_mux getLocation] x y
  foreach inst [list $or_gate $and_gate] {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    lappend moved [$inst getName]
  }
  legalize [list $or_gate $and_gate]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  puts [format "spare group %d is %.1f um of new wire away, its gates moved beside %s" \
    $group [microns $cost] [$hold_mux getName]]
}

# loop_masked tap
# The bit comes from the resolve unit across the die, so the buffered copy
# nearest the spare is tapped rather than the register's own net.
set masked ""
foreach net [copies [$block findNet loop_masked]] {
  set reach [distance $or_gate [driver $net]]
  if {$masked eq "" || $reach < $masked_reach} {
    set masked $net
    set masked_reach $reach
  }
}

# revision B seed term
# issue_seed <= keep0 && (high0 || masked) || keep1 && (high1 || masked),
# so the inverted next seed becomes the old a22oi term and-ed with
# o21ai(keep0, keep1, masked).
set touched [dict create]
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] $old
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

set masked_term [odb::dbNet_create $block u_labeler/issue_seed_masked_n]
set next_seed [odb::dbNet_create $block u_labeler/issue_seed_next_n]

# A dont_touch cell refuses new connections, so the flag is lifted while its
# pins move and set again after.
foreach inst [list $or_gate $and_gate] { $inst setDoNotTouch 0 }
rewire $or_gate A1 [lindex $keep 0]
rewire $or_gate A2 [lindex $keep 1]
rewire $or_gate B1 $masked
rewire $or_gate Y $masked_term
rewire $and_gate A $seed_term
rewire $and_gate B $masked_term
rewire $and_gate X $next_seed
rewire $hold_mux A2 $next_seed
foreach inst [list $or_gate $and_gate] { $inst setDoNotTouch 1 }

foreach inst [list $or_gate $and_gate $hold_mux] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend pins [[$iterm getMTerm] getName]=[$net getName]
  }
  puts "[$inst getName] ([[$inst getMaster] getName]): [join $pins {, }]"
}
puts [format "spare group %d, new wires %.1f um by cell distance, loop_masked copy %s %.1f um away" \
  $group [microns $cost] [$masked getName] [microns $masked_reach]]

# rerouting
# Every net that gained or lost a pin loses its wires, the spare tie net
# too, whose old wire still reaches the pins it no longer holds.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[dict size $touched] nets rerouted: [join [dict keys $touched] {, }]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# antennas of the rerouted nets
# A diode needs a site that fill holds, so it is placed as the spare gates
# above are.
for {set round 1} {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_$round.txt] > 0} {incr round} {
  if {$round > 3} { error "antenna violations left after three repair rounds" }
  set present [dict create]
  foreach inst [$block getInsts] { dict set present [$inst getName] 1 }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  legalize [new_cells $present]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
check_placement -verbose
puts "[llength [new_cells $before]] cells added besides fill"

# strict antenna estimate at the macro inputs (flow/macro_antennas.tcl),
# reported only: a repair here would add cells to the change
source $::env(FLOW_DIR)/macro_antennas.tcl
puts "[macro_antenna_guard $::env(REPORTS_DIR)/6_eco_macro_antennas.txt 0] macro input pins over the antenna guard limit"

# clock tree, macros and placement
# The change moves no cell but the spare gates above and reroutes no clock
# net; fill alone may go where a diode or a moved gate went in.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $wires $name] && [dict get $wires $name] eq [wire_key $net]} continue
  incr rerouted
  if {[$net getSigType] eq "CLOCK"} { error "clock net [$net getName] was rerouted" }
}
dict for {name cell} $before {
  if {[string match sg13g2_fill_* [lindex $cell 0]] || $name in $moved} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $cell ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "cell $name of the base was moved, resized or removed"
  }
}
puts "$rerouted nets have new wires"

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
