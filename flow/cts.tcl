source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/clock_lead.tcl
load_design $::env(RESULTS_DIR)/3_place.odb
estimate_parasitics -placement
set block [ord::get_db_block]

# macro clock pins
# The macros come off clk_core before the tree is built and hang on a short
# branch of their own from the port afterwards. Their data-in hold needs about
# 1.0 ns, which an early branch gives without buffers on the data pins: the
# register tree has about 3.7 ns of latency at the slow corner, the macro
# branch under 2.5 ns.
set core_net [[$block findBTerm clk_core] getNet]
set macro_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
}
foreach iterm $macro_pins { $iterm disconnect }
puts "[llength $macro_pins] macro clock pins taken off clk_core"

# trunk to the logic bands
source $::env(FLOW_DIR)/clock_trunk.tcl

# band trees
# The builder works below each tap. Gated nets and the ring clock are listed
# as well, since a clock net left out of the list gets no tree. Leaves are
# clustered by six rather than eight, the Liberty limit, to keep room for an
# ECO sink; band 2 splits the larger ones below.
# The tree gets no non-default rule: repair_timing can stop on ODB-0445 with one.
# Buffers are characterized for 200 ps of slew at the slow corner, which
# keeps clock pins near 150 ps at the typical one.
set tree_nets [lmap net [dict values $tap_nets] { $net getName }]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm clk_ring] getNet] getName]
# In plan 1.1 a leaf is an sg13g2_buf_4, which drives six clock pins and
# 60 um of wire at half the internal power of an sg13g2_buf_8, the levels
# above are sg13g2_buf_8 where the builder took its root buffer,
# sg13g2_buf_16, for most of them, and no dummy loads are added, since
# they only balance.
set plan $::env(CLOCK_PLAN)
if {$plan ni {1.0 1.1}} { error "CLOCK_PLAN is '$plan'; expected 1.0 or 1.1" }
set plan_options {}
if {$plan eq "1.1"} { set plan_options {-sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load} }
configure_cts_characterization -max_slew 0.2
clock_tree_synthesis \
  -clk_nets [join $tree_nets] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf [expr {$plan eq "1.0" ? "sg13g2_buf_16" : "sg13g2_buf_8"}] \
  -sink_clustering_enable \
  -sink_clustering_size 6 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers [expr {$plan eq "1.0" ? 200 : 400}] \
  -repair_clock_nets \
  -apply_ndr none \
  {*}$plan_options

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
# Each row's branch first runs north or south in the macro-free channel along
# the west edge and then east along the row's logic band, so that no wire
# buffer lands on a macro.
set channel_x [expr {[$core xMin] + [dbu 10]}]
dict for {row leaves} $leaves_by_row {
  set xs {}
  set ys {}
  foreach leaf $leaves { lappend xs [lindex $leaf 1]; lappend ys [lindex $leaf 2] }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set entry_net [add_buffer clkbuf_macro_entry$row sg13g2_buf_16 $channel_x $y $macro_trunk]
  set row_net [add_buffer clkbuf_macro_row$row sg13g2_buf_16 $x $y $entry_net]
  foreach leaf $leaves {
    lassign $leaf name x y pins
    set leaf_net [add_buffer clkbuf_macro_$name sg13g2_buf_8 $x $y $row_net]
    foreach iterm $pins { $iterm connect $leaf_net }
  }
}
# Plan 1.1 spaces the trunk's and the macro branch's buffers by 1000 um
# rather than 500, since an sg13g2_buf_16 drives that much wire in about
# 0.2 ns at slow, where two stages at 500 um take 0.3 ns.
repair_clock_nets -max_wire_length [expr {$plan eq "1.0" ? 500 : 1000}]

# band 2 leaves
# A band 2 leaf over six is split by a copy of its buffer on the same parent,
# placed on the same spot, so that the moved sinks keep their latency.
proc band2_leaves {} {
  set block [ord::get_db_block]
  lassign [band_span band2] bottom top
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    if {[lsearch -glob [lmap sink $sinks { [[$sink getInst] getMaster] getName }] sg13g2_buf_*] >= 0} continue
    set y [microns [lindex [$driver getAvgXY] 2]]
    if {$y > $bottom && $y < $top} { lappend found [list $net $driver $sinks] }
  }
  return $found
}
# A parent with eight loads is split the same way first.
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] } else { lappend loads $iterm }
  }
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { error "[$net getName] is not driven by a tree buffer" }
  set parent [[$buffer findITerm A] getNet]
  if {[llength [$parent getITerms]] > 8} { split_clock_net $parent }
  set parent [[$buffer findITerm A] getNet]
  set name [$buffer getName]_split[incr ::split_index]
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  $copy setLocation {*}[$buffer getLocation]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block ${name}_clk]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm X] connect $copy_net
  set loads [lsort -integer -index 0 [lmap load $loads { list [lindex [$load getAvgXY] 1] $load }]]
  foreach entry [lrange $loads [expr {[llength $loads] / 2}] end] {
    set load [lindex $entry 1]
    $load disconnect
    $load connect $copy_net
  }
}
set split_count 0
set ::split_index 0
foreach leaf [band2_leaves] {
  lassign $leaf net driver sinks
  if {[llength $sinks] <= 6} continue
  split_clock_net $net
  incr split_count
}
puts "$split_count band 2 clock leaves split"

# With buffers 400 um apart, the builder can give a tree's first level
# more loads than the Liberty limit of 8 (16 seen on u_filter's step
# clock). Such a net is split in the same way.
if {$plan eq "1.1"} {
  set wide_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [llength [lsearch -all -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
    if {$loads <= 8} continue
    set driver [lsearch -inline -all -not [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""} }] ""]
    if {![string match sg13g2_buf_* [[[lindex $driver 0] getMaster] getName]]} continue
    while {[llength [lsearch -all -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]] > 8} {
      split_clock_net $net
      incr wide_count
    }
  }
  puts "$wide_count clock nets over 8 loads split"
}

# far clock loads
# Where a gate's registers lie on both sides of a macro, the builder can
# leave a register 500 um from its buffer, across the macro, and that clock
# pin saw 300 ps of slew at typical. Registers and gates more than 300 um
# from their driver get a buffer beside them, shared by up to six such
# loads within 60 um of each other. The balance below absorbs the extra
# stage.
set far_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[string match clkbuf_trunk_* [$net getName]] || [string match clkbuf_macro_* [$net getName]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq "" || ![regexp {^sg13g2_(buf|slgcp)_} [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach load $loads {
    if {[regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} continue
    lassign [$load getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu 300]} { lappend far [list $x $y $load] }
  }
  while {[llength $far]} {
    set far [lassign $far first]
    lassign $first first_x first_y
    set members [list $first]
    set rest {}
    foreach entry $far {
      lassign $entry x y
      if {[llength $members] < 6 && abs($x - $first_x) + abs($y - $first_y) <= [dbu 60]} {
        lappend members $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $members { lindex $entry 0 }]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $members { lindex $entry 1 }]] / double([llength $members]))}]
    set name clkbuf_far_[incr far_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach entry $members {
      set load [lindex $entry 2]
      $load disconnect
      $load connect $output
    }
  }
}
puts "$far_count buffers for far clock loads"

# long branches
# A far load's buffer still hangs on a long wire from the driver, and that
# wire loads the driver: at c3c7013 a leaf buffer drove two staging flops
# 240 um away and a wire buffer 780 um away, and the flops saw 157 ps of
# slew at typical. Loads more than 300 um from their driver that are
# buffers move behind a buffer of their own beside the driver, where the net
# also has registers or gates nearer than that, so that these see a short
# net.
set isolated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[string match clkbuf_trunk_* [$net getName]] || [string match clkbuf_macro_* [$net getName]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq "" || ![regexp {^sg13g2_(buf|slgcp)_} [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  set near 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu 300]} {
      lappend far $load
    } elseif {![regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
      incr near
    }
  }
  if {![llength $far] || !$near} continue
  set name clkbuf_branch_[incr isolated]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach load $far {
    $load disconnect
    $load connect $output
  }
}
puts "$isolated long clock branches behind a buffer of their own"

# clock buffers off the macros
# The tree builder and repair_clock_nets put buffers on the straight line
# between their loads, some of them over a macro. The legalizer would take
# such a buffer to any free site within 100 rows, so it is first moved to the
# side of the macro's halo, free of other macros, that lies nearest the
# centre of its loads.
set halo [dbu $::env(MACRO_HALO)]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc keepout_at {x y keepouts} {
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} { return $keepout }
  }
  return ""
}
set tree_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend tree_buffers [$iterm getInst]
    }
  }
}
set moved_off 0
foreach inst $tree_buffers {
  lassign [$inst getLocation] x y
  set keepout [keepout_at $x $y $keepouts]
  if {$keepout eq ""} continue
  lassign $keepout left bottom right top
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set load_x 0
  set load_y 0
  set loads 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set load_x [expr {$load_x + $pin_x}]
    set load_y [expr {$load_y + $pin_y}]
    incr loads
  }
  if {$loads} {
    set load_x [expr {$load_x / $loads}]
    set load_y [expr {$load_y / $loads}]
  } else {
    lassign [list $x $y] load_x load_y
  }
  set best ""
  foreach {new_x new_y} [list [expr {$left - $width}] $load_y $right $load_y $load_x [expr {$bottom - $height}] $load_x $top] {
    set new_x [expr {min(max($new_x, $left - $width), $right)}]
    set new_y [expr {min(max($new_y, $bottom - $height), $top)}]
    if {$new_x < [$core xMin] || $new_x + $width > [$core xMax]} continue
    if {$new_y < [$core yMin] || $new_y + $height > [$core yMax]} continue
    if {[keepout_at $new_x $new_y $keepouts] ne ""} continue
    set distance [expr {abs($new_x - $load_x) + abs($new_y - $load_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $new_x $new_y] }
  }
  if {$best eq ""} continue
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr moved_off
}
puts "$moved_off clock buffers moved off macros"

# legalization of the tree
# The tree is legalized before repair, so that repair cells do not push
# clock buffers away from their sinks. A buffer moved far from its sinks
# shows as clock slew, so the largest move is reported.
set tree_buffers [lmap inst $tree_buffers { list $inst {*}[$inst getLocation] }]
if {[catch detailed_placement message]} {
  write_stage 4_cts_failed
  error "legalization of the tree failed: $message"
}
set worst_move 0
set worst_buffer ""
foreach entry $tree_buffers {
  lassign $entry inst x y
  lassign [$inst getLocation] new_x new_y
  set move [microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
  if {$move > $worst_move} { set worst_move $move; set worst_buffer [$inst getName] }
}
puts [format "largest clock buffer move in legalization %.1f um (%s), %d buffers" $worst_move $worst_buffer [llength $tree_buffers]]

# timing repair with the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# The macro branch's long wires are estimated here with the platform's
# clock wire resistance, and routed on Metal4 and Metal5 they arrive
# earlier: the routed layout reads the lead 0.39 to 0.45 ns higher than
# this stage (release 1.1: 1.073 and 1.525 ns, release_111: 1.119 and
# 1.504 ns). Plan 1.1 therefore asks for 0.9 ns here, for 1.3 to 1.4 ns on
# the extracted layout, inside the plan's 1.1 to 1.6 ns.
set macro_margin [expr {$plan eq "1.0" ? 1.25 : 0.9}]

# deep gates
# A clock gate far from its tap can set the balance target alone: the
# register file's stage gates for channels 1 and 3 sat 515 um from the west
# tap, their clock 1.1 ns behind the tap's input and their registers at
# 3.49 ns, where no other group passed 3.07 ns. A gate whose group lies over
# the macro floor (latest macro pin plus the margin) moves onto the input of
# its tap, as a gate of over 64 registers does. A gate below another gate
# stays, and tree buffers left without a load are removed.
proc gate_path_free {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [string match clkbuf_trunk_* [$driver getName]]} { return 1 }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
}
proc remove_unloaded {net} {
  set block [ord::get_db_block]
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || [string match clkbuf_trunk_* [$driver getName]]} return
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
if {$plan eq "1.1"} {
  set macro_floor [expr {[mean_clock_arrival clk_core slow] - [macro_clock_lead] + $macro_margin}]
  set groups [clock_groups]
  set taps [trunk_taps]
  set moved_gates {}
  dict for {name figures} [group_latencies slow] {
    set mean [lindex $figures 1]
    lassign [dict get $groups $name] inst pin root parent
    if {$mean <= $macro_floor || $parent eq ""} continue
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || ![gate_path_free $inst]} continue
    set clock [$inst findITerm CLK]
    set old_net [$clock getNet]
    $clock disconnect
    $clock connect [[[dict get $taps $parent] findITerm A] getNet]
    remove_unloaded $old_net
    lappend moved_gates [format "%s %.3f" $name $mean]
  }
  puts [format "%d deep clock gates moved onto their tap's input (macro floor %.3f ns): %s" \
    [llength $moved_gates] $macro_floor [join $moved_gates {, }]]
  estimate_parasitics -placement
}

# tap balance
# The bands' trees differ in depth with their sink counts, and each clock
# gate's tree with its own. Each group whose registers arrive earlier on
# average than the target gets buffers ahead of its tap buffer or gate, in
# steps of one measured buffer delay. The target is the latest group's mean,
# or the macro branch's latest pin plus the margin if that is later.
proc pad_ahead {inst pin count master} {
  set block [ord::get_db_block]
  set input [$inst findITerm $pin]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clkbuf_pad_[incr ::pad_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set net $output
  }
  $input disconnect
  $input connect $net
}
set ::pad_count 0
set padded [dict create]
set steps [dict create]
set added [dict create]
set macro_latest [expr {[mean_clock_arrival clk_core slow] - [macro_clock_lead]}]

# group means, with each tap at the latest group in its tree:
# {means top nested groups}
proc balance_levels {} {
  set means [dict map {name figures} [group_latencies slow] { lindex $figures 1 }]
  set groups [clock_groups]
  set top [dict create]
  set nested [dict create]
  dict for {name mean} $means {
    set parent [lindex [dict get $groups $name] 3]
    if {$parent eq ""} { set parent $name } else { dict set nested $name $mean }
    dict set top $parent [expr {[dict exists $top $parent] ? max([dict get $top $parent], $mean) : $mean}]
  }
  return [list $means $top $nested $groups]
}

# coarse padding
# In plan 1.1 most of a group's gap is first taken up by delay cells, of
# which an sg13g2_dlygate4sd3_1 gives about 0.68 ns at slow for 4.5 uW at
# typical, where sg13g2_buf_16 steps need 76 uW and sg13g2_buf_2 steps
# 8.4 uW for the same delay; an sg13g2_dlygate4sd1_1 then takes 0.30 ns
# steps for 2.7 uW. At least 0.2 ns is left for the buffer steps below,
# which set the balance. Taps and trunk gates go first, since they move the
# gates inside their trees.
set coarse_cells 0
if {$plan eq "1.1"} {
  estimate_parasitics -placement
  lassign [balance_levels] means top nested groups
  set coarse_target [expr {max([tcl::mathfunc::max {*}[dict values $means]], $macro_latest + $macro_margin)}]
  set deepest [lrange [lsort -real -decreasing -stride 2 -index 1 $means] 0 9]
  puts "deepest groups before padding: [join [lmap {name mean} $deepest { format {%s %.3f} $name $mean }] {, }]"
  puts [format "latest macro clock pin %.3f ns" $macro_latest]
  foreach phase {top nested} {
    if {$phase eq "nested"} {
      estimate_parasitics -placement
      lassign [balance_levels] means top nested groups
    }
    dict for {name mean} [set $phase] {
      set gap [expr {$coarse_target - $mean}]
      set long [expr {max(0, int(floor(($gap - 0.2) / 0.68)))}]
      set short [expr {max(0, int(floor(($gap - 0.2 - 0.68 * $long) / 0.30)))}]
      if {!$long && !$short} continue
      # Each call goes in next to the pin. A tap's chain ends in an
      # sg13g2_buf_8, so that the delay cells' load stays the same when the
      # buffer steps below are added behind it: with a delay cell next to
      # the tap, the first step sped it up and was measured as 0.04 ns for
      # 0.13 ns, and the tap went 0.35 ns past the target.
      lassign [dict get $groups $name] inst pin
      if {$long} { pad_ahead $inst $pin $long sg13g2_dlygate4sd3_1 }
      if {$short} { pad_ahead $inst $pin $short sg13g2_dlygate4sd1_1 }
      if {$phase eq "top"} { pad_ahead $inst $pin 1 sg13g2_buf_8 }
      incr coarse_cells [expr {$long + $short}]
    }
  }
  puts [format "coarse padding: %d delay cells, target %.3f ns" $coarse_cells $coarse_target]
}
# A tap delays every gate in its tree too, so the taps and the gates on the
# trunk are balanced first, each tap by the latest group in its tree, and the
# gates inside the trees after that. A group's first buffer gives its step,
# since a buffer's delay depends on the load that it takes over; later passes
# add at most six at a time.
set top_done 0
for {set pass 1} {$pass <= 16} {incr pass} {
  estimate_parasitics -placement
  set means [dict map {name figures} [group_latencies slow] { lindex $figures 1 }]
  if {$pass == 1} {
    set target [expr {max([tcl::mathfunc::max {*}[dict values $means]], $macro_latest + $macro_margin)}]
    set deepest [lrange [lsort -real -decreasing -stride 2 -index 1 $means] 0 9]
    puts "deepest groups: [join [lmap {name mean} $deepest { format {%s %.3f} $name $mean }] {, }]"
  }
  puts [format "pass %d: target %.3f ns, group means %.3f to %.3f ns" $pass $target \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
  set groups [clock_groups]
  set top [dict create]
  set nested [dict create]
  dict for {name mean} $means {
    set parent [lindex [dict get $groups $name] 3]
    if {$parent eq ""} { set parent $name } else { dict set nested $name $mean }
    dict set top $parent [expr {[dict exists $top $parent] ? max([dict get $top $parent], $mean) : $mean}]
  }
  # A tap is measured by the latest group in its tree, which it moves with
  # it; a tap whose registers all sit in groups of their own has no mean.
  set level [dict merge $means $top]
  dict for {name count} $added {
    dict set steps $name [expr {max(0.04, ([dict get $level $name] - [dict get $before $name]) / $count)}]
  }
  if {$top_done} { set phase $nested } else { set phase $top }
  set added [dict create]
  dict for {name mean} $phase {
    if {[dict exists $steps $name]} {
      set count [expr {min(6, int(round(($target - $mean) / [dict get $steps $name])))}]
    } else {
      set count [expr {$target - $mean > 0.1 ? 1 : 0}]
    }
    if {$count < 1} continue
    # gates inside a tree take small buffers, which do not load the leaf;
    # in plan 1.1 a tap's steps are sg13g2_buf_8, since a step drives only
    # the next one or the tap
    lassign [dict get $groups $name] inst pin
    set master [expr {[dict exists $nested $name] ? "sg13g2_buf_2" : ($plan eq "1.1" ? "sg13g2_buf_8" : "sg13g2_buf_16")}]
    puts [format "  pass %d %s mean %.3f step %s count %d %s" $pass $name $mean [expr {[dict exists $steps $name] ? [format %.3f [dict get $steps $name]] : "-"}] $count $master]
    pad_ahead $inst $pin $count $master
    dict set added $name $count
    dict incr padded $name $count
  }
  set before $level
  if {![dict size $added]} {
    if {$top_done} break
    set top_done 1
  }
}
set step_values [dict values $steps]
set pad_step [expr {[llength $step_values] ? [tcl::mathop::+ {*}$step_values] / [llength $step_values] : 0.1}]
puts [format "%d padding buffers in %d groups, %.3f ns a buffer at slow on average" $::pad_count [dict size $padded] $pad_step]

# Where the registers' own depth sets the target, the lead can come out
# above the margin. A lead over 0.15 ns above the margin is brought back to
# 0.1 ns above it by buffers ahead of the macro branch.
set lead [macro_clock_lead]
set macro_pad [expr {$lead > $macro_margin + 0.15 ? int(round(($lead - $macro_margin - 0.1) / $pad_step)) : 0}]
if {$macro_pad > 0} {
  pad_ahead [$block findInst clkbuf_macro_root] A $macro_pad sg13g2_buf_16
  estimate_parasitics -placement
}
puts [format "macro branch: lead %.3f ns before padding, %d buffers added" $lead $macro_pad]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# tree checks
# Clock nets may drive at most eight loads, dummy loads included, as for the
# Liberty limit.
set worst_fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [llength [lsearch -all -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
  set worst_fanout [expr {max($worst_fanout, $loads)}]
}
set band2_worst 0
foreach leaf [band2_leaves] { set band2_worst [expr {max($band2_worst, [llength [lindex $leaf 2]])}] }
foreach corner {slow fast} {
  dict for {region figures} [group_latencies $corner] {
    puts [format "%s %s register latency min %.3f mean %.3f max %.3f ns, %d registers" $corner $region {*}$figures]
  }
}
set lead [macro_clock_lead]
puts [format "clock fanout %d, band 2 leaf fanout %d, macro clock lead %.3f ns" $worst_fanout $band2_worst $lead]
set lead_floor [expr {$macro_margin - 0.15}]
if {$worst_fanout > 8 || $band2_worst > 6 || $lead < $lead_floor} { write_stage 4_cts_failed }
if {$worst_fanout > 8} { error "a clock net drives $worst_fanout loads, over the limit of 8" }
if {$band2_worst > 6} { error "a band 2 clock leaf drives $band2_worst loads, over 6" }
if {$lead < $lead_floor} { error [format "macros lead the register mean by %.3f ns, under %.2f ns" $lead $lead_floor] }

write_stage 4_cts
