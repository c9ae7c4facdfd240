# row heights
# The line memories are 784.48 x 191.34 um (1P 512x64), the others as in
# release 1.1: 685.49 x 385.37 um (2P 1024x32), 784.48 x 336.46 um (1P
# 1024x64) and 416.64 x 191.34 um (1P 512x32), 2.60 mm2 for all fourteen.
# Five macro rows keep their heights (three of 191.34, one of 385.37, one of
# 336.46, and a 20 um gap inside each back-to-back pair), and the four logic
# bands share the rest in the ratio 150:440:185:70 (south, band 1, band 2,
# north). The south band is deeper than release 1.1's, since it holds the
# pin logic of row 1 besides the stream buffers.
set power_gap 20.0
set fixed_height [expr {3 * [macro_height $sram_line] + [macro_height $sram_2p] + [macro_height $sram_1p] + 2 * $power_gap}]
set band_share [expr {($height - $fixed_height) / 845.0}]
if {$band_share * 70 < $::env(MACRO_HALO) + 5 * $row_height} {
  error "core of [format %.0f $height] um height leaves no room for the logic bands"
}
set south_height [row_up [expr {150 * $band_share}]]
set band1_height [row_up [expr {440 * $band_share}]]
set band2_height [row_up [expr {185 * $band_share}]]

set row_y(1) $south_height
set row_y(2) [row_up [expr {$row_y(1) + [macro_height $sram_line] + $power_gap}]]
set row_y(3) [row_up [expr {$row_y(2) + [macro_height $sram_line] + $band1_height}]]
set row_y(4) [row_up [expr {$row_y(3) + [macro_height $sram_line] + $power_gap}]]
set row_y(5) [row_up [expr {$row_y(4) + [macro_height $sram_2p] + $band2_height}]]
set north_height [expr {$core_height - $row_y(5) - [macro_height $sram_1p]}]
if {$north_height < $::env(MACRO_HALO) + 5 * $row_height} {
  error "north band of [format %.2f $north_height] um is too low for its pins and rows"
}

# macro columns
# Rows 1 and 2 hold three line memories each, with four equal channels for
# the streams. Row 3 uses columns 1 and 2; rows 4 and 5 are packed to the
# east with the same channel, so that the west ends of rows 3 to 5 hold logic.
set width_line [macro_width $sram_line]
set channel [expr {($core_width - 3 * $width_line) / 4}]
if {$channel < 2 * $::env(MACRO_HALO) + 40} {
  error "channels of [format %.1f $channel] um are too narrow"
}
for {set column 0} {$column < 3} {incr column} {
  set column_x($column) [site_snap [expr {$channel + $column * ($width_line + $channel)}]]
}
foreach names {{region_stats merge_table label_row} {ghost_mask label_map_1 label_map_0}} {
  set east_x $core_width
  foreach name $names {
    set east_x [site_snap [expr {$east_x - $channel - [macro_width [dict get $masters $name]]}]]
    set packed_x($name) $east_x
  }
}
foreach {row orientation names} $macro_rows {
  set column [expr {$row == 3 ? 1 : 0}]
  foreach name $names {
    if {$row >= 4} {
      set macro_x($name) $packed_x($name)
    } else {
      set macro_x($name) $column_x($column)
      incr column
    }
  }
}

# pin anchors
# Each stream's pins are centred under one channel of row 1, the ring and
# scan pins over the free west end of row 5, the core clock and reset at the
# middle of band 1, the ring's at the middle of the north band.
set stream_centres {}
for {set group 0} {$group < 3} {incr group} {
  lappend stream_centres [expr {$margin + $column_x($group) - $channel / 2}]
}
lappend stream_centres [expr {$margin + $column_x(2) + $width_line + $channel / 2}]
set north_free_width [expr {$packed_x(label_map_0) - $::env(MACRO_HALO)}]
set core_clock_y [expr {$margin + $row_y(2) + [macro_height $sram_line] + $band1_height / 2}]
set ring_clock_y [expr {$margin + $core_height - $north_height / 2}]
set band_heights [list south $south_height "band 1" $band1_height "band 2" $band2_height north $north_height]
