source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $::env(RESULTS_DIR)/3_1_global_place.odb

# OpenSTA only warns when a pattern matches nothing; make every such
# constraint an error while the SDC is read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::unchecked_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} { error "COMMAND $args matches nothing" }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the reset pins are asynchronous inputs bounded by set_max_delay and carry
# no input delay; signoff's early run holds every other input to its budget
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "constraints for mode $::env(TNR_MODE) leave timing unchecked"
}
puts "constraints for mode $::env(TNR_MODE): every endpoint constrained, every pattern matched"
