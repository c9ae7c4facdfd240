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

# bottom and top of each macro row, in microns
proc row_span {row} {
  global macro_rows masters
  set bottoms {}
  set tops {}
  foreach {number orientation names} $macro_rows {
    if {$number != $row} continue
    foreach name $names {
      set box [[find_macro [dict get $masters $name] $name] getBBox]
      lappend bottoms [microns [$box yMin]]
      lappend tops [microns [$box yMax]]
    }
  }
  return [list [tcl::mathfunc::min {*}$bottoms] [tcl::mathfunc::max {*}$tops]]
}
