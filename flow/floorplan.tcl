source $::env(FLOW_DIR)/common.tcl
load_design $::env(SYNTH_ODB)
set block [ord::get_db_block]

# netlist clean-up
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# scan flops
# Swap to scan flops here: scan_replace crashes once the power grid exists,
# and the core must be sized with the larger scan cells.
set_dft_config -clock_mixing no_mix
scan_replace

source $::env(FLOW_DIR)/macros.tcl

# areas
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# frozen core area
# CORE_AREA holds the routed cell area plus the macros at the target
# utilization. The scan netlist must leave room for the tree and repair.
set core_area $::env(CORE_AREA)
set netlist_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$netlist_utilization > $::env(CORE_UTILIZATION)} {
  error "scan netlist fills [format %.2f $netlist_utilization]% of the frozen core, over the $::env(CORE_UTILIZATION)% target"
}

# core size
# The die, core plus margin, is held at the aspect ratio: with w = a (h + 2m) - 2m and
# w h = area, h solves a h^2 + 2 (a - 1) m h - area = 0. The core height is
# rounded to whole rows, so that the core keeps its frozen area to within one
# row; the north band takes up the rounding.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set aspect $::env(DIE_ASPECT_RATIO)
set height [expr {(-2.0 * ($aspect - 1) * $margin + sqrt(pow(2.0 * ($aspect - 1) * $margin, 2) + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_height [expr {round($height / $row_height) * $row_height}]
set core_width [expr {round((($core_height + 2 * $margin) * $aspect - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

proc macro_height {master} {
  return [microns [[[ord::get_db] findMaster $master] getHeight]]
}
proc macro_width {master} {
  return [microns [[[ord::get_db] findMaster $master] getWidth]]
}
proc row_up {value} {
  upvar #0 row_height pitch
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}
proc site_snap {value} {
  upvar #0 site_width pitch
  return [expr {round($value / $pitch) * $pitch}]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site CoreSite

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# macro rows, logic bands and the anchors of the pins
source $::env(FLOW_DIR)/floorplan_$::env(VARIANT).tcl
foreach {row orientation names} $macro_rows {
  foreach name $names {
    set inst [find_macro [dict get $masters $name] $name]
    place_macro -macro_name [$inst getName] \
      -location [list [expr {$margin + $macro_x($name)}] [expr {$margin + $row_y($row)}]] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# channel blockages
# Gaps narrower than this within a macro row are routing channels for the
# streams. Global placement keeps logic out of them and out of their mouths,
# one halo deep. The blockages are soft so that clock and repair buffers on
# wires that cross the macro rows can still be legalized there.
set channel_limit 300.0
set halo $::env(MACRO_HALO)
foreach {row orientation names} $macro_rows {
  set edges {}
  foreach name $names {
    set box [[find_macro [dict get $masters $name] $name] getBBox]
    lappend edges [list [microns [$box xMin]] [microns [$box xMax]]]
  }
  lassign [row_span $row] bottom top
  set edges [lsort -real -index 0 $edges]
  set left $margin
  foreach edge [concat $edges [list [list [expr {$margin + $core_width}] 0]]] {
    set right [lindex $edge 0]
    if {$right - $left > 0 && $right - $left < $channel_limit} {
      create_blockage -soft -region [list $left [expr {$bottom - $halo}] $right [expr {$top + $halo}]]
    }
    set left [lindex $edge 1]
  }
}

# pins
source $::env(FLOW_DIR)/pins.tcl

# figures
set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report [format "cell area %.0f um2, macro area %.0f um2, scan netlist utilization %.2f%%" $cell_area $macro_area $netlist_utilization]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts $report [format "channel %.1f um" $channel]
puts $report "bands: [join [lmap {name value} $band_heights { format "%s %.2f" $name $value }] ", "] um"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-36s %-4s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

write_stage 2_floorplan
