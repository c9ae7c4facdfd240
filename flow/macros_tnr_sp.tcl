set sram_line RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_2p RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_1p RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_mask RM_IHPSG13_1P_512x32_c2_bm_bist

# rows from the south: row, orientation, instances
# The kit's SRAMs have all signal pins on their south edge in R0; MX turns
# them to the north. Three line memories fit across the core, so the eight
# take three rows: row 1 faces the south band, rows 2 and 3 face band 1.
set macro_rows {
  1 R0 {lb_cur_0 lb_cur_1 lb_cur_2}
  2 MX {lb_ref_0 lb_ref_1 lb_ref_2}
  3 R0 {lb_cur_3 lb_ref_3}
  4 MX {label_row merge_table region_stats}
  5 R0 {label_map_0 label_map_1 ghost_mask}
}
set masters [dict create \
  lb_cur_0 $sram_line lb_cur_1 $sram_line lb_cur_2 $sram_line lb_cur_3 $sram_line \
  lb_ref_0 $sram_line lb_ref_1 $sram_line lb_ref_2 $sram_line lb_ref_3 $sram_line \
  label_row $sram_2p merge_table $sram_2p region_stats $sram_2p \
  label_map_0 $sram_1p label_map_1 $sram_1p ghost_mask $sram_mask]

# logic bands: the macro rows below and above each
set logic_bands {
  south {0 1}
  band1 {2 3}
  band2 {4 5}
  north {5 0}
}

# own clock taps: region, instance prefix (flow/clock_trunk.tcl)
# The reset synchronizer sits by rst_core_n at the west end of band 1; on
# that band's tree it came out 0.72 ns late (release_12h).
set own_clock_taps {reset u_reset_core/}

# clock regions
# One region for each logic band, and one for the west end of rows 3 and 4,
# which holds the register file.
proc clock_regions {} {
  global macro_rows masters
  set core [[ord::get_db_block] getCoreArea]
  lassign [row_span 1] row1_bottom row1_top
  lassign [row_span 2] row2_bottom row2_top
  lassign [row_span 3] row3_bottom row3_top
  lassign [row_span 4] row4_bottom row4_top
  lassign [row_span 5] row5_bottom row5_top
  set pair_west {}
  foreach {row orientation names} $macro_rows {
    if {$row != 3 && $row != 4} continue
    foreach name $names {
      lappend pair_west [microns [[[find_macro [dict get $masters $name] $name] getBBox] xMin]]
    }
  }
  set core_left [microns [$core xMin]]
  set core_right [microns [$core xMax]]
  return [dict create \
    south [list $core_left [microns [$core yMin]] $core_right $row1_bottom] \
    band1 [list $core_left $row2_top $core_right $row3_bottom] \
    west [list $core_left $row3_bottom [tcl::mathfunc::min {*}$pair_west] $row4_top] \
    band2 [list $core_left $row4_top $core_right $row5_bottom] \
    north [list $core_left $row5_top $core_right [microns [$core yMax]]]]
}
