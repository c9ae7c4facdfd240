# Antenna ratios at the SRAM inputs after detailed routing, as the kit's
# antenna rule counts them on the GDS, and diodes where they come too close
# to the limit.
#
# check_antennas reads an SRAM input as a gate of the area in the SRAM's LEF
# (ANTENNAGATEAREA), but not the SRAM's own wire behind the pin
# (ANTENNAPARTIALMETALAREA, up to 85 of the ratio limit of 200 on these
# macros). The strict antenna deck (scripts/antenna_strict.sh) sums, layer by
# layer up to each metal, the metal joined to the gate over the gates joined
# to it, and leaves out a layer's share only where a diffusion (a driver or a
# diode) joins the gate through that layer or those below it. So a diode
# beside the pin that the router joins through Metal4 leaves a long Metal3
# run out of the pin unguarded. The estimate here takes check_antennas'
# partial ratio of each metal layer at which no diffusion is joined yet (its
# required cumulative ratio is then the no-diffusion limit, 200) and adds the
# SRAM's own wire over its gate area. On the layout of run antenna_diodes it
# gave 250.5 for the one net that the strict deck marked (251.7 there), and
# 112.8 for the next highest.
#
# macro_antenna_guard runs the estimate on every net into a macro, puts a
# diode beside each standard-cell input of a net at or above the guard
# limit (180: the deck's limit less a tenth), reroutes those nets, and
# estimates again, for up to two rounds. It writes REPORT and returns the
# number of macro pins left at or above the limit. With REPAIR 0 it only
# estimates and reports. A net whose only gates
# are macro pins gets no new diode: it is rerouted, and listed if it stays.

set ::macro_antenna_limit 180.0
set ::macro_antenna_nodiff_car 200.0

# the SRAM's own wire over its gate area, per master and pin, from the LEFs
proc macro_antenna_internal {} {
  set ratios [dict create]
  foreach lef $::env(ADDITIONAL_LEFS) {
    set file [open $lef]
    set macro ""
    set pin ""
    set metal 0.0
    while {[gets $file line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        PIN { set pin [lindex $words 1]; set metal 0.0 }
        ANTENNAPARTIALMETALAREA { set metal [expr {$metal + [lindex $words 1]}] }
        ANTENNAGATEAREA {
          set gate [lindex $words 1]
          if {$gate > 0} { dict set ratios $macro $pin [expr {$metal / $gate}] }
        }
      }
    }
    close $file
  }
  if {[dict size $ratios] == 0} { error "macro antennas: no antenna gate area in $::env(ADDITIONAL_LEFS)" }
  return $ratios
}

proc macro_antenna_nets {} {
  set nets [dict create]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Returns a list of {estimate net pin master} for every macro input pin.
# check_antennas runs once a net, with its verbose report caught as text
# (with_output_to_variable evaluates its body in a scope of its own, so the
# body names only global variables).
proc macro_antenna_estimates {internal} {
  set ::macro_antenna_names [dict keys [macro_antenna_nets]]
  set text ""
  with_output_to_variable text {
    foreach ::macro_antenna_name $::macro_antenna_names { check_antennas -net $::macro_antenna_name -verbose }
  }
  set estimates {}
  set name ""
  set pin ""
  set macro_pin 0
  set nets 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
      if {$pin ne "" && $macro_pin} { lappend estimates [list $sum $name $pin $pin_master] }
      set name $net_name
      set pin ""
      incr nets
    } elseif {[regexp {^Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin_name master]} {
      if {$pin ne "" && $macro_pin} { lappend estimates [list $sum $name $pin $pin_master] }
      set pin $pin_name
      set pin_master $master
      set term [lindex [split $pin /] end]
      set macro_pin [dict exists $internal $master $term]
      set sum [expr {$macro_pin ? [dict get $internal $master $term] : 0.0}]
      set layer ""
      set par ""
    } elseif {[regexp {^Layer:\s+(\S+)} $line -> layer]} {
      set par ""
    } elseif {[regexp {^Partial area ratio:\s+(\S+)} $line -> value]} {
      if {$par eq ""} { set par $value }
    } elseif {[regexp {^Required ratio:\s+(\S+)\s+\(Cumulative area\)} $line -> required]} {
      if {$pin eq "" || $layer eq "" || $par eq ""} { error "macro antennas: unparsed report of net $name near: $line" }
      if {![string match *Metal* $layer]} continue
      if {$required < $::macro_antenna_nodiff_car - 0.005} {
        error "macro antennas: required ratio $required on $layer of $pin lies below the no-diffusion limit"
      }
      if {$required < $::macro_antenna_nodiff_car + 0.005} { set sum [expr {$sum + $par}] }
    }
  }
  if {$pin ne "" && $macro_pin} { lappend estimates [list $sum $name $pin $pin_master] }
  if {$nets != [llength $::macro_antenna_names]} {
    error "macro antennas: check_antennas reported $nets of [llength $::macro_antenna_names] nets"
  }
  return [lsort -real -decreasing -index 0 $estimates]
}

proc macro_antenna_guard {report {repair 1}} {
  set block [ord::get_db_block]
  set internal [macro_antenna_internal]
  set out [open $report w]
  puts $out "# Strict antenna estimate at each macro input pin (flow/macro_antennas.tcl):"
  puts $out "# check_antennas' partial ratios of the metal layers that no diffusion joins,"
  puts $out "# plus the macro's own pin wire over its gate area; guard limit $::macro_antenna_limit, rule limit 200."
  for {set round 1} {1} {incr round} {
    set estimates [macro_antenna_estimates $internal]
    set flagged [dict create]
    foreach entry $estimates {
      lassign $entry estimate net pin master
      if {$estimate < $::macro_antenna_limit} break
      dict lappend flagged $net $pin
    }
    lassign [lindex $estimates 0] top top_net top_pin
    set over 0
    foreach entry $estimates { if {[lindex $entry 0] >= $::macro_antenna_limit} { incr over } }
    set line [format "round %d: %d macro input pins, highest %.1f at %s (net %s), %d at or above %.0f" \
      $round [llength $estimates] $top $top_pin $top_net $over $::macro_antenna_limit]
    puts "macro antennas: $line"
    puts $out $line
    foreach entry $estimates {
      if {[lindex $entry 0] < 100} break
      lassign $entry estimate net pin
      puts $out [format "  %7.1f  %s (net %s)" $estimate $pin $net]
    }
    if {$over == 0 || $round > 2 || !$repair} break

    # diodes beside the standard-cell gates of each flagged net
    global_route -start_incremental
    set new {}
    dict for {name pins} $flagged {
      set net [$block findNet $name]
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
        set box [$sink getBBox]
        set diode [macro_diode_add $net [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]/[[$sink getMTerm] getName]]
        lappend new $diode
      }
    }
    puts $out "  [llength $new] diodes added on [dict size $flagged] nets: [join [dict keys $flagged] {, }]"
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || $inst in $new} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
    dict for {name pins} $flagged {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/macro_antennas_drc.rpt -verbose 1
  }
  close $out
  return $over
}
