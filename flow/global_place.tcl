source $::env(FLOW_DIR)/common.tcl
load_design $::env(RESULTS_DIR)/2_pdn.odb

# tie cells
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 0 $lib/$cell/$port
}

# global placement
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# scan chains
source $::env(FLOW_DIR)/scan.tcl

write_stage 3_1_global_place
