# spare gates for the label-loop ECO
# Groups of eight gates stand in band 2 around the labeler, each group with
# a tie cell that holds its inputs low. They are dont_touch so that repair
# leaves them alone, and the ECO later connects them by metal changes.
set spare_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1
                   sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_and2_1}
set spare_groups 24
set group_pitch 40.0

set block [ord::get_db_block]
set db [ord::get_db]

# global_connect passes over dont_touch cells, so the supply pins are tied here
proc connect_supply {inst} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      $iterm connect $::supply($type)
    }
  }
}

# labeler centre within band 2
lassign [band_span band2] band_bottom band_top
set band_bottom [expr {$band_bottom + $::env(MACRO_HALO) + 5}]
set band_top [expr {$band_top - $::env(MACRO_HALO) - 5}]
set sum_x 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match u_labeler/* [$inst getName]] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + [microns $x]}]
  incr count
}
if {!$count} { error "no labeler cells found for the spare gates" }
set centre_x [expr {$sum_x / $count}]

# groups in two lines along the band
set lines [list [expr {$band_bottom + 0.3 * ($band_top - $band_bottom)}] \
                [expr {$band_bottom + 0.7 * ($band_top - $band_bottom)}]]
set per_line [expr {$spare_groups / 2}]
set tie [$db findMaster sg13g2_tielo]
set supply(POWER) [$block findNet VDD]
set supply(GROUND) [$block findNet VSS]
for {set group 0} {$group < $spare_groups} {incr group} {
  set y [lindex $lines [expr {$group % 2}]]
  set x [expr {$centre_x + ($group / 2 - ($per_line - 1) / 2.0) * $group_pitch}]
  set tie_inst [odb::dbInst_create $block $tie spare_tie_$group]
  $tie_inst setLocation [dbu $x] [dbu $y]
  $tie_inst setPlacementStatus PLACED
  set low [odb::dbNet_create $block spare_low_$group]
  [$tie_inst findITerm L_LO] connect $low
  connect_supply $tie_inst
  set offset 0.0
  foreach name $spare_masters {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${group}_[string map {sg13g2_ {}} $name]]
    set offset [expr {$offset + 4.0}]
    $inst setLocation [dbu [expr {$x + $offset}]] [dbu $y]
    $inst setPlacementStatus PLACED
    connect_supply $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      [$inst findITerm [$mterm getName]] connect $low
    }
    $inst setDoNotTouch 1
  }
  $tie_inst setDoNotTouch 1
}
puts "[expr {$spare_groups * [llength $spare_masters]}] spare gates in $spare_groups groups around x [format %.0f $centre_x] um"
