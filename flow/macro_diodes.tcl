# Antenna diodes at the macros' edges.
#
# The sign-off deck counts a driver or a diode only from the metal that joins
# it to a gate. A macro input whose wire climbs over the macro's halo before
# it meets its driver therefore carries, on the lower metals, the macro's own
# pin wire plus every stretch laid before the join: the SRAMs' input pins
# bring 13.3 um2 of Metal2 for 0.20 um2 of gate, a third of the ratio limit
# of 200, before any routing. check_antennas sums the wire differently and
# does not flag these nets. So each macro input net gets an sg13g2_antennanp
# beside the pin, just outside the halo, and each gate that a macro output
# drives gets one beside it, so that the diode joins the net on the pin's
# own layer or one above it.
#
# place_macro_diodes adds only the diodes that are missing, so that a stage
# that rebuffers such nets can call it again; a net held from change (the
# clock nets in the repair rounds) gets none then. The caller legalizes the new
# cells and connects their supplies (global_connect). It returns the number
# of diodes added.

# Each diode records the pin it serves (property macro_diode_of); a pin is
# served while such a diode sits on the pin's net.
proc macro_diode_add {net x y pin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  while {[$block findInst "macro_diode_$::macro_diode_count"] ne "NULL"} { incr ::macro_diode_count }
  set inst [odb::dbInst_create $block $master "macro_diode_$::macro_diode_count"]
  incr ::macro_diode_count
  [$inst findITerm A] connect $net
  odb::dbStringProperty_create $inst macro_diode_of $pin
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

set ::macro_diode_count 0

proc place_macro_diodes {} {
  set block [ord::get_db_block]
  set halo [dbu $::env(MACRO_HALO)]
  set height [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
  set gap [dbu 1.0]
  # an input's diode stands just outside the halo, a sink's beside its cell
  set served [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set property [odb::dbStringProperty_find $inst macro_diode_of]
    if {$property eq "NULL"} continue
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} { dict set served [$property getValue] [$net getName] }
  }
  set added 0
  set held 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set mbox [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] in {POWER GROUND}} continue
      set pin [$macro getName]/[[$iterm getMTerm] getName]
      set pbox [$iterm getBBox]
      set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
      set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
      if {[$iterm isInputSignal]} {
        # out of the macro across its nearest edge, past the halo
        set edges [list \
          [list [expr {$py - [$mbox yMin]}] $px [expr {[$mbox yMin] - $halo - $gap - $height / 2}]] \
          [list [expr {[$mbox yMax] - $py}] $px [expr {[$mbox yMax] + $halo + $gap + $height / 2}]] \
          [list [expr {$px - [$mbox xMin]}] [expr {[$mbox xMin] - $halo - $gap - $height}] $py] \
          [list [expr {[$mbox xMax] - $px}] [expr {[$mbox xMax] + $halo + $gap + $height}] $py]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
        if {[dict exists $served $pin] && [dict get $served $pin] eq [$net getName]} continue
        if {[$net isDoNotTouch]} { incr held; continue }
        macro_diode_add $net $x $y $pin
        incr added
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set inst [$sink getInst]
          if {[[$inst getMaster] getType] ne "CORE"} continue
          if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
          set sbox [$sink getBBox]
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          set sink_pin [$inst getName]/[[$sink getMTerm] getName]
          if {[dict exists $served $sink_pin] && [dict get $served $sink_pin] eq [$net getName]} continue
          if {[$net isDoNotTouch]} { incr held; continue }
          macro_diode_add $net $x $y $sink_pin
          incr added
        }
      }
    }
  }
  if {$held > 0} { puts "macro diodes: $held pins without a diode on nets held from change" }
  return $added
}
