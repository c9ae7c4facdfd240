set block [ord::get_db_block]

# The clock of a register: follow its clock net back through buffers,
# inverters and clock gates to a port, counting inversions.
set clock_sources [dict create]
proc clock_source {net} {
  global clock_sources
  if {[dict exists $clock_sources $net]} { return [dict get $clock_sources $net] }
  set source {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [list [$bterm getName] 0] }
  }
  if {$source eq {}} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $cell -> kind]} {
        set input [$inst findITerm A]
      } elseif {[regexp {^sg13g2_s?lgcp_} $cell]} {
        set kind gate
        set input [$inst findITerm CLK]
      } else {
        error "clock net [$net getName] is driven by [$inst getName] ($cell)"
      }
      lassign [clock_source [$input getNet]] port inverted
      set source [list $port [expr {$kind eq "inv" ? !$inverted : $inverted}]]
    }
  }
  if {$source eq {}} { error "clock net [$net getName] has no driver" }
  dict set clock_sources $net $source
  return $source
}

# A register that drives a port, or only another register's data pin (as a
# synchronizer's first stage does), must not end a chain.
proc unfit_chain_end {inst} {
  set net [[$inst findITerm Q] getNet]
  if {[llength [$net getBTerms]]} { return 1 }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend loads $iterm }
  }
  return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

# scan registers by clock
set registers [dict create clk_core {} clk_ring {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
  if {![dict exists $registers $port]} { error "[$inst getName] is clocked from $port" }
  set location [$inst getLocation]
  dict lappend registers $port [list $inst [lindex $location 0] [lindex $location 1] $inverted]
}

# chain order
# Each clock's registers are taken in a serpentine over strips of 100 um, and
# the path is cut into equal chains. Falling-edge registers lead each chain so
# that every bit moves one place per shift cycle.
set strip [dbu 100]
proc serpentine {entries} {
  upvar #0 strip strip
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {$y / $strip}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

set chains {}
foreach {clock count first} [list clk_core $::env(SCAN_CHAINS_CORE) 0 clk_ring $::env(SCAN_CHAINS_RING) $::env(SCAN_CHAINS_CORE)] {
  set ordered [serpentine [dict get $registers $clock]]
  set total [llength $ordered]
  if {$total < $count} { error "$clock has $total scan registers for $count chains" }
  for {set index 0} {$index < $count} {incr index} {
    set part [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set falling {}
    set rising {}
    foreach entry $part {
      if {[lindex $entry 3]} { lappend falling [lindex $entry 0] } else { lappend rising [lindex $entry 0] }
    }
    set members [concat $falling $rising]
    # The chain's last register times the scan output, so it should sit on
    # the register mean: one clocked straight from the clock port, which
    # hangs on a balanced tap, is taken before one behind a clock gate.
    set last -1
    foreach gated {0 1} {
      for {set candidate [expr {[llength $members] - 1}]} {$candidate >= 0} {incr candidate -1} {
        set inst [lindex $members $candidate]
        if {[unfit_chain_end $inst]} continue
        if {!$gated && ![llength [[[$inst findITerm CLK] getNet] getBTerms]]} continue
        set last $candidate
        break
      }
      if {$last >= 0} break
    }
    if {$last < 0} { error "chain [expr {$first + $index}] has no register that may end it" }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    puts "chain [expr {$first + $index}] ends on [[lindex $members end] getName]"
    lappend chains [list [expr {$first + $index}] $clock $members]
  }
}

# stitching
set enable_net [[$block findBTerm scan_en] getNet]
foreach chain $chains {
  lassign $chain index clock members
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $previous
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set previous [[$inst findITerm Q] getNet]
  }

  # The scan output is tied low in the RTL until stitching.
  set old [$out_term getNet]
  $out_term disconnect
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
  }
  $out_term connect $previous
  puts [format "scan chain %d on %s: %d registers" $index $clock [llength $members]]
}

# chain declaration
# The scripting interface cannot name a dbScanChain, and write_def fails on an
# unnamed one, so the chains are declared through a DEF SCANCHAINS section.
# Each chain's partition carries the name of its clock.
set file [open $::env(RESULTS_DIR)/scan_chains.def w]
puts $file "VERSION 5.8 ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DESIGN [$block getName] ;"
puts $file "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
puts $file "SCANCHAINS [llength $chains] ;"
foreach chain $chains {
  lassign $chain index clock members
  puts $file "  - chain_$index"
  puts $file "    + PARTITION $clock"
  puts $file "    + START PIN scan_in\[$index\]"
  puts $file "    + ORDERED"
  foreach inst $members { puts $file "      [$inst getName] ( IN SCD ) ( OUT Q )" }
  puts $file "    + STOP PIN scan_out\[$index\] ;"
}
puts $file "END SCANCHAINS"
puts $file "END DESIGN"
close $file
read_def -incremental $::env(RESULTS_DIR)/scan_chains.def
