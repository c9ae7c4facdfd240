source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/macros.tcl
load_design $::env(RESULTS_DIR)/3_1_global_place.odb
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs

# electrical repair
repair_design

# spare gates
source $::env(FLOW_DIR)/spares.tcl

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
set block [ord::get_db_block]

# utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    lassign [$inst getLocation] x y
    lappend cells [list [microns [expr {$y + [$master getHeight] / 2}]] $area]
  }
}
set file [open $::env(REPORTS_DIR)/utilization.txt w]
puts $file [format "core %.2f x %.2f um, %.0f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
puts $file [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts $file [format "utilization %.2f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# density per band
# A band's density is the cell area whose centre lies in it over the row
# area left in it after halos and cut rows.
foreach {band name} {south "south band" band1 "band 1" band2 "band 2" north "north band"} {
  lassign [band_span $band] bottom top
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set middle [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$middle < $bottom || $middle > $top} continue
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set used 0.0
  foreach cell $cells {
    lassign $cell y area
    if {$y >= $bottom && $y < $top} { set used [expr {$used + $area}] }
  }
  puts $file [format "%-10s %8.2f to %8.2f um: cells %8.0f um2, rows %9.0f um2, density %5.1f%%" \
    $name $bottom $top $used $row_area [expr {$row_area > 0 ? 100 * $used / $row_area : 0}]]
}
close $file

write_stage 3_place
