set sram_2p RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_1p RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_mask RM_IHPSG13_1P_512x32_c2_bm_bist

# rows from the south: row, orientation, instances
# The kit's SRAMs have all signal pins on their south edge in R0; MX turns
# them to the north.
set macro_rows {
  1 MX {lb_cur_0 lb_cur_1 lb_cur_2 lb_cur_3}
  2 R0 {lb_ref_0 lb_ref_1 lb_ref_2 lb_ref_3}
  3 MX {label_row merge_table region_stats}
  4 R0 {label_map_0 label_map_1 ghost_mask}
}
set masters [dict create \
  lb_cur_0 $sram_2p lb_cur_1 $sram_2p lb_cur_2 $sram_2p lb_cur_3 $sram_2p \
  lb_ref_0 $sram_2p lb_ref_1 $sram_2p lb_ref_2 $sram_2p lb_ref_3 $sram_2p \
  label_row $sram_2p merge_table $sram_2p region_stats $sram_2p \
  label_map_0 $sram_1p label_map_1 $sram_1p ghost_mask $sram_mask]

# logic bands: the macro rows below and above each
set logic_bands {
  south {0 1}
  band1 {1 2}
  band2 {3 4}
  north {4 0}
}

# clock regions
# One region for each logic band, and one for the west end of row 3, which
# holds the register file.
proc clock_regions {} {
  global macro_rows masters
  set core [[ord::get_db_block] getCoreArea]
  lassign [row_span 1] row1_bottom row1_top
  lassign [row_span 2] row2_bottom row2_top
  lassign [row_span 3] row3_bottom row3_top
  lassign [row_span 4] row4_bottom row4_top
  set row3_west {}
  foreach {row orientation names} $macro_rows {
    if {$row != 3} continue
    foreach name $names {
      lappend row3_west [microns [[[find_macro [dict get $masters $name] $name] getBBox] xMin]]
    }
  }
  set core_left [microns [$core xMin]]
  set core_right [microns [$core xMax]]
  return [dict create \
    south [list $core_left [microns [$core yMin]] $core_right $row1_bottom] \
    band1 [list $core_left $row1_top $core_right $row2_bottom] \
    west [list $core_left $row2_top [tcl::mathfunc::min {*}$row3_west] $row3_top] \
    band2 [list $core_left $row3_top $core_right $row4_bottom] \
    north [list $core_left $row4_top $core_right [microns [$core yMax]]]]
}
