# Estimate of the workload's power at the typical corner on a database
# before routing, to judge clock plans at the tree stage. Activity comes from
# a sign-off run's activity file. Tree buffers that the file does not name
# take the activity of the clock gate or port above them; other new cells
# get the tool's propagated activity, so the figure is an estimate.
foreach lib [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $::env(ADDITIONAL_TYP_LIBS)] {
  read_liberty $lib
}
read_db $::env(TREE_POWER_ODB)
set ::env(TNR_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {![file readable $::env(TREE_POWER_ACTIVITY)]} { error "no activity file $::env(TREE_POWER_ACTIVITY)" }
namespace eval ::so {}
source $::env(TREE_POWER_ACTIVITY)
set block [ord::get_db_block]

proc plain {name} { return [string map {\\ {} / .} $name] }

# clock tree by tracing
set root_activity [dict create]
set tree [dict create]
set queue {}
foreach port {clk_core clk_ring} {
  if {![info exists ::so::activity($port)]} { error "the activity file has no entry for $port" }
  lappend queue [list [[$block findBTerm $port] getNet] $::so::activity($port)]
}
set dummy [dict create]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net activity
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
      set output [lsearch -inline -all -not [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : ""} }] ""]
      dict set tree [plain [$inst getName]] $activity
      foreach term $output {
        if {[$term getNet] eq "NULL"} { dict set dummy [plain [$inst getName]] 1; continue }
        lappend queue [list [$term getNet] $activity]
      }
    } elseif {[string match sg13g2_slgcp_* $master] && [$iterm getMTerm] ne "" && [[$iterm getMTerm] getName] eq "CLK"} {
      set key [plain [$inst getName]].GCLK
      if {![info exists ::so::activity($key)]} { error "the activity file has no entry for $key" }
      dict set tree [plain [$inst getName]] $::so::activity($key)
      lappend queue [list [[$inst findITerm GCLK] getNet] $::so::activity($key)]
    }
  }
}

set annotated 0
foreach pin [get_pins -hierarchical *] {
  set inst_name [plain [get_full_name [$pin instance]]]
  if {![dict exists $tree $inst_name]} continue
  set key [plain [get_full_name $pin]]
  if {[info exists ::so::activity($key)]} continue
  if {[get_property $pin direction] ni {input output}} continue
  sta::set_power_pin_activity $pin {*}[dict get $tree $inst_name]
  incr annotated
}
puts "$annotated tree pins took their root's activity"

# power by class
set classes [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {[dict exists $tree $name] && ![string match sg13g2_slgcp_* $cell]} {
    if {[dict exists $dummy $name]} {
      set class "tree dummy loads"
    } elseif {[regexp {^clkbuf_(trunk|macro|pad|leaf|far|branch)_} $name -> role]} {
      set class "tree $role"
    } elseif {[string match clkbuf_* $name]} {
      set class "tree builder"
    } else {
      set class "tree repair"
    }
    append class " $cell"
  } elseif {[string match sg13g2_slgcp_* $cell]} {
    set class "clock gates"
  } elseif {[string match RM_IHPSG13_* $cell]} {
    set class "SRAMs"
  } elseif {[regexp {^sg13g2_(s?df|dll)} $cell]} {
    set class "registers"
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
    set class "buffers off the tree"
  } else {
    set class "other logic"
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  if {![dict exists $classes $class]} { dict set classes $class {0 0.0 0.0} }
  lassign [dict get $classes $class] count internal switching
  dict set classes $class [list [incr count] [expr {$internal + [lindex $power 0]}] \
    [expr {$switching + [lindex $power 1] + [lindex $power 2]}]]
}
set total 0.0
set tree_total 0.0
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count internal switching
  set sum [expr {($internal + $switching) * 1e3}]
  set total [expr {$total + $sum}]
  if {[string match "tree *" $class] || $class eq "clock gates"} { set tree_total [expr {$tree_total + $sum}] }
  puts [format "class %-32s %6d cells  internal %7.3f  switching %7.3f  total %7.3f mW" \
    $class $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] $sum]
}
puts [format "tree power %.3f mW, total %.3f mW (estimate, placement parasitics)" $tree_total $total]
