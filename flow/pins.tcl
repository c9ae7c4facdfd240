proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# pin order
# South groups run west to east in the order of the ISP spine's interface
# list, each centred under one stream channel of row 1.
set south_groups [list \
  [concat [bus s_pix_tdata 24] s_pix_tvalid s_pix_tready s_pix_tlast s_pix_tuser] \
  [concat [bus s_ref_tdata 32] s_ref_tvalid s_ref_tready s_ref_tlast s_ref_tuser] \
  [concat [bus m_wb_tdata 32] m_wb_tvalid m_wb_tready m_wb_tlast m_wb_tuser] \
  [concat [bus m_dm_tdata 24] m_dm_tvalid m_dm_tready m_dm_tlast m_dm_tuser]]
set north_pins [concat \
  ring_in_valid [bus ring_in_data 32] ring_in_ready \
  ring_out_valid [bus ring_out_data 32] ring_out_ready \
  scan_en scan_mode [bus scan_in 9] [bus scan_out 9]]

set pin_pitch 3.84
set vertical_size {0.24 0.96}
set horizontal_size {0.96 0.24}

proc place_in_line {names layer size x y dx dy} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# south edge
for {set group 0} {$group < 4} {incr group} {
  set names [lindex $south_groups $group]
  set start [expr {[lindex $stream_centres $group] - $pin_pitch * ([llength $names] - 1) / 2.0}]
  place_in_line $names Metal2 $vertical_size $start 0 $pin_pitch 0
}

# north edge, from the core's west end
set start [expr {$margin + ($north_free_width - $pin_pitch * ([llength $north_pins] - 1)) / 2.0}]
place_in_line $north_pins Metal2 $vertical_size $start $die_height $pin_pitch 0

# west edge
place_in_line {clk_core rst_core_n} Metal3 $horizontal_size 0 $core_clock_y 0 [expr {-2 * $pin_pitch}]
place_in_line {clk_ring rst_ring_n} Metal3 $horizontal_size 0 $ring_clock_y 0 [expr {-2 * $pin_pitch}]

set unplaced {}
foreach term [$block getBTerms] {
  set pins [$term getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "pins without a place: $unplaced" }
