# Instances are found by master and by the end of their name, so that the
# wrapper hierarchy above each macro can change without editing the flow.
proc find_macro {master name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "(^|\[./\])${name}\[./\](g_\[a-z0-9_\]+\[./\])?u_macro\$" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "expected one $master ending in $name/u_macro, found [llength $found]"
  }
  return [lindex $found 0]
}

# the design's macro rows and logic bands
if {![info exists ::env(VARIANT)]} { error "VARIANT is not set: tnr or tnr_sp" }
source $::env(FLOW_DIR)/macros_$::env(VARIANT).tcl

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

# bottom and top of a logic band, in microns; row 0 stands for the core's edge
proc band_span {band} {
  global logic_bands
  set core [[ord::get_db_block] getCoreArea]
  lassign [dict get $logic_bands $band] below above
  set bottom [expr {$below == 0 ? [microns [$core yMin]] : [lindex [row_span $below] 1]}]
  set top [expr {$above == 0 ? [microns [$core yMax]] : [lindex [row_span $above] 0]}]
  return [list $bottom $top]
}
