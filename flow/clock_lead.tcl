# The lead is the register mean at the slow corner less the latest arrival at
# any macro clock pin, both after derates: macro data-in hold sees the late
# macro clock against early data from registers near the mean.
proc macro_clock_lead {} {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk_core slow]
  set latest {}
  foreach pin [macro_clock_pins] {
    set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    if {![dict exists $arrivals {clk_core slow rise}]} { error "[get_full_name $pin] is not clocked by clk_core" }
    lappend latest [sta::time_sta_ui [dict get $arrivals {clk_core slow rise}]]
  }
  return [expr {$mean - [tcl::mathfunc::max {*}$latest]}]
}

proc macro_clock_pins {} {
  set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  return [get_pins -of_objects $macros -filter "name =~ *_CLK && name !~ *BIST*"]
}

# trunk taps
# A tap is the last trunk stage of its region, clkbuf_trunk_REGION_N.
proc trunk_taps {} {
  set stages [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_trunk_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> region stage]} continue
    if {![dict exists $stages $region] || $stage > [lindex [dict get $stages $region] 0]} {
      dict set stages $region [list $stage $inst]
    }
  }
  return [dict map {region entry} $stages { lindex $entry 1 }]
}

# registers below a clock net, through tree buffers and clock gates
proc clock_net_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

# balance groups: each tap's tree, and each clock gate's tree
# {name {inst input_pin root_net parent}}, where the parent is the tap whose
# tree holds the gate, or empty for a gate hung on the trunk. Padding
# buffers ahead of a gate are passed through on the way up.
proc clock_groups {} {
  set groups [dict create]
  set taps [trunk_taps]
  set tap_of [dict create]
  dict for {region tap} $taps {
    dict set groups $region [list $tap A [[$tap findITerm X] getNet] ""]
    dict set tap_of [$tap getName] $region
  }
  # Where a tap's tree holds clock gates, the builder hangs the tap's own
  # registers on a buffer of their own (clkbuf_regs_*), which makes them a
  # group inside the tap's tree, balanced like a gate. Its padding buffers
  # (clkbuf_pad_*) are passed through on the way down.
  dict for {region tap} $taps {
    set nets [list [[$tap findITerm X] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} continue
        if {[string match clkbuf_pad_* [$inst getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[string match clkbuf_regs_* [$inst getName]]} {
          dict set groups ${region}_regs [list $inst A [[$inst findITerm X] getNet] $region]
        }
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set parent ""
    set net [[$inst findITerm CLK] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [string match clkbuf_trunk_* [$driver getName]]} {
        if {$driver ne "" && [dict exists $tap_of [$driver getName]]} { set parent [dict get $tap_of [$driver getName]] }
        break
      }
      set net [[$driver findITerm [expr {[string match sg13g2_slgcp_* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    dict set groups [$inst getName] [list $inst CLK [[$inst findITerm GCLK] getNet] $parent]
  }
  return $groups
}

# register latency of clk_core in each group: {name {min mean max count}}
proc group_latencies {corner} {
  set group_of [dict create]
  dict for {name group} [clock_groups] {
    foreach register [clock_net_registers [lindex $group 2]] { dict set group_of $register $name }
  }
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $group_of $name]} { error "register $name hangs on no trunk tap" }
    dict lappend times [dict get $group_of $name] [sta::time_sta_ui [dict get $corners $corner]]
  }
  return [dict map {name values} $times {
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values] [llength $values]
  }]
}

# clock gate or ungated tree above a clock net: the gate's name, "ungated",
# or empty for the macro branch and anything else
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return ungated }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} { return [$driver getName] }
    if {[string match clkbuf_macro_* [$driver getName]] || ![regexp {^sg13g2_(buf_|dlygate)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
}
# arrival of clk_core's rising edge at a pin in ns, between the early and
# late arrival as for sign-off's register mean, or empty where it does not
# arrive
proc clock_arrival_at {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk_core $corner]} { return "" }
  return [sta::time_sta_ui [dict get $arrivals clk_core $corner]]
}
# registers that a data port reaches or that reach an output port through
# logic alone (clocks, resets and the scan controls aside)
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk_core clk_ring scan_en scan_mode rst_core_n rst_ring_n}} continue
    if {[$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend forward [$bterm getNet] } else { lappend backward [$bterm getNet] }
  }
  while {[llength $forward]} {
    set forward [lassign $forward net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_s?df} [$master getName]]} { dict set found [$inst getName] $inst; continue }
      if {[$master isBlock] || ![regexp {^sg13g2_} [$master getName]] || [regexp {slgcp|dll|tie} [$master getName]]} continue
      if {[dict exists $seen f[$inst getName]]} continue
      dict set seen f[$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend forward [$output getNet] }
      }
    }
  }
  while {[llength $backward]} {
    set backward [lassign $backward net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_s?df} [$master getName]]} { dict set found [$inst getName] $inst; continue }
      if {[$master isBlock] || ![regexp {^sg13g2_} [$master getName]] || [regexp {slgcp|dll|tie} [$master getName]]} continue
      if {[dict exists $seen b[$inst getName]]} continue
      dict set seen b[$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend backward [$input getNet] }
      }
    }
  }
  return [dict values $found]
}
