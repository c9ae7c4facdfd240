set block [ord::get_db_block]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO)

# logic regions
# Sinks in a channel between macros belong to the nearest region.
set macro_west {}
foreach {row orientation names} $macro_rows {
  foreach name $names {
    lappend macro_west [microns [[[find_macro [dict get $masters $name] $name] getBBox] xMin]]
  }
}
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set regions [clock_regions]

proc box_distance {box x y} {
  lassign $box left bottom right top
  return [expr {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top)}]
}

# sinks by region
set core_net [[$block findBTerm clk_core] getNet]
set sinks [dict create]
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set best ""
  dict for {region box} $regions {
    set distance [box_distance $box $x $y]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $region $distance] }
  }
  dict lappend sinks [lindex $best 0] [list $iterm $x $y]
}

# own taps
# A design's macro file may name, in own_clock_taps, a region and the
# instance prefix of registers that take a tap of their own at their
# centroid, on a trunk branch with as many stages as the others, balanced
# below like a band. The derivative's reset synchronizer needs one: it sits
# by its port at the west end of band 1, 1,200 um from that band's tap, and
# the builder hung it on a leaf 1,200 um east, 0.72 ns behind the register
# mean at slow (release_12h). Release 1.1 names none.
set own_regions {}
if {[info exists ::own_clock_taps]} {
  foreach {own prefix} $::own_clock_taps {
    set moved {}
    dict for {region members} $sinks {
      set kept {}
      foreach member $members {
        if {[string first $prefix [[[lindex $member 0] getInst] getName]] == 0} {
          lappend moved $member
        } else {
          lappend kept $member
        }
      }
      if {[llength $kept]} { dict set sinks $region $kept } else { dict unset sinks $region }
    }
    if {![llength $moved]} { error "own clock tap $own: no clk_core sink under $prefix" }
    dict set sinks $own $moved
    lappend own_regions $own
  }
}

# tap points
# A tap sits at the centroid of its region's sinks, kept a halo and a little
# more inside the region so that it lands on free rows.
set inset [expr {$halo + 10.0}]
set taps [dict create]
dict for {region members} $sinks {
  set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
  if {$region ni $own_regions} {
    lassign [dict get $regions $region] left bottom right top
    set x [expr {min(max($x, $left + $inset), $right - $inset)}]
    set y [expr {min(max($y, $bottom + $inset), $top - $inset)}]
  }
  dict set taps $region [list $x $y]
}

# trunk
# The trunk runs north and south from the clock pin in the macro-free column
# along the west edge, then east along each band to its tap. Every branch
# has the same number of sg13g2_buf_16 stages, spaced evenly along its own
# length, so that the taps differ only by the wire of their stages.
set trunk_pitch [expr {$::env(CLOCK_PLAN) eq "1.0" ? 400.0 : 1000.0}]
set spine_x [expr {($core_left + [tcl::mathfunc::min {*}$macro_west] - $halo) / 2}]
set root_y [microns [[[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox] yMin]]
set longest 0.0
dict for {region tap} $taps {
  lassign $tap x y
  set longest [expr {max($longest, abs($y - $root_y) + abs($x - $spine_x))}]
}
set stages [expr {max(1, int(ceil($longest / $trunk_pitch)))}]

proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

set large_gate 64
set large_gates 0
set trunk_root [add_clock_buffer clkbuf_trunk_root sg13g2_buf_16 $spine_x $root_y $core_net]
set tap_nets [dict create]
dict for {region tap} $taps {
  lassign $tap tap_x tap_y
  set rise [expr {abs($tap_y - $root_y)}]
  set length [expr {$rise + abs($tap_x - $spine_x)}]
  set net $trunk_root
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $rise} {
      set x $spine_x
      set y [expr {$root_y + ($tap_y > $root_y ? $along : -$along)}]
    } else {
      set x [expr {$spine_x + ($tap_x > $spine_x ? 1 : -1) * ($along - $rise)}]
      set y $tap_y
    }
    set previous $net
    set net [add_clock_buffer clkbuf_trunk_${region}_$stage sg13g2_buf_16 $x $y $net]
  }
  # A clock gate with a large tree of its own hangs on the input of the tap
  # buffer, so that its tree starts where the band's tree does.
  foreach member [dict get $sinks $region] {
    set iterm [lindex $member 0]
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] \
        && [llength [[[$inst findITerm GCLK] getNet] getITerms]] > $large_gate} {
      $iterm connect $previous
      incr large_gates
    } else {
      $iterm connect $net
    }
  }
  dict set tap_nets $region $net
  puts [format "tap %-5s at (%.0f, %.0f) um, %d sinks, trunk %.0f um in %d stages" \
    $region $tap_x $tap_y [llength [dict get $sinks $region]] $length $stages]
}

puts "$large_gates clock gates of over $large_gate registers on the trunk"

# Trunk nets keep the default rule. With twice the width and spacing
# (create_ndr), the ECO's detailed routing left 24 trunk nets open in its
# first round and stopped on DRT-0206 in its second (run trunk_first).
