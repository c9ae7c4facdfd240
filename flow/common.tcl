set_thread_count $::env(NUM_CORES)

proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
  foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
}

proc load_design {odb} {
  read_libraries
  read_db $odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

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
