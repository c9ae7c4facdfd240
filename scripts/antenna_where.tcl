# antenna_where MARKERS PLACES: for each line 'RULE X Y' (um) of MARKERS,
# writes the instance under that point in the loaded database, the input pin
# of it nearest the point, and that pin's net; 'no instance' where none is.
# Inside a macro the marked gate is the macro's own, and its nearest pin
# is only a guess at the net: the database does not hold the macro's wiring.
# Used by scripts/antenna_strict.sh.
proc antenna_where {markers places} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set in [open $markers]
  set out [open $places w]
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3} { error "unparsed marker line: $line" }
    lassign $line rule x y
    set px [expr {round($x * $unit)}]
    set py [expr {round($y * $unit)}]
    set hit ""
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
      if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
      set hit $inst
      break
    }
    if {$hit eq ""} { puts $out "no instance"; continue }
    set best ""
    set distance 0
    foreach iterm [$hit getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
      if {$best eq "" || $d < $distance} { set best $iterm; set distance $d }
    }
    if {$best eq ""} { puts $out "[$hit getName] ([[$hit getMaster] getName]), no input pin"; continue }
    puts $out [format "%s (%s), nearest input pin %s, %.1f um away, on net %s" [$hit getName] [[$hit getMaster] getName] \
      [[$best getMTerm] getName] [expr {double($distance) / $unit}] [[$best getNet] getName]]
  }
  close $in
  close $out
}
