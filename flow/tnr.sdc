# TNR_MODE is func or shift for sign-off. Left unset, the flow times clk_core at
# the functional period with scan_en and scan_mode free, so that shift paths
# also get hold repair.
set mode flow
if {[info exists ::env(TNR_MODE)]} { set mode $::env(TNR_MODE) }
if {$mode ni {func shift flow}} { error "TNR_MODE is '$mode'; expected func, shift or flow" }

# clocks
set core_period [expr {$mode eq "shift" ? 40.0 : 9.52}]
set ring_period 40.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.29 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode pins
if {$mode eq "func"} {
  # functional mode: scan is off, clock gates and reset synchronizers work normally
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "shift"} {
  # shift mode: scan flops take their scan inputs, clock gates are held open
  # and the reset synchronizers are bypassed
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# electrical limits
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [get_ports {s_pix_*}]
set_load 0.030 [get_ports {s_ref_*}]
set_load 0.030 [get_ports {m_wb_*}]
set_load 0.010 [get_ports {m_dm_*}]
set_load 0.020 [get_ports {ring_*}]
set_load 0.020 [get_ports {scan_*}]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# pixel, reference, write-back and demosaic streams
foreach {stream budget} {s_pix 3.33 s_ref 4.76 m_wb 4.76 m_dm 3.81} {
  set inputs [get_ports -filter "direction == input" ${stream}_*]
  set outputs [get_ports -filter "direction == output" ${stream}_*]
  set_input_delay {*}$core_clock -max $budget $inputs
  set_input_delay {*}$core_clock -min 0.0 $inputs
  set_output_delay {*}$core_clock -max $budget $outputs
  set_output_delay {*}$core_clock -min 0.0 $outputs
}

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# scan chains 0 to 7 run on clk_core, chain 8 on clk_ring
set core_scan_budget [expr {0.5 * $core_period}]
set ring_scan_budget [expr {0.5 * $ring_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$core_clock -max $core_scan_budget $scan_controls
set_input_delay {*}$core_clock -min 0.0 $scan_controls

if {$mode eq "flow"} {
  # In the flow, scan_en and scan_mode are free but only change between shift
  # cycles, which run at 40 ns: give them four core periods instead of one.
  # A max delay rather than a multicycle path, so that it also replaces the
  # one-period bound between the clocks on the ring node's flops. Hold keeps
  # the normal check.
  set_max_delay [expr {4 * $core_period}] -from $scan_controls
}

# asynchronous resets
set resets [get_ports {rst_core_n rst_ring_n}]
# rst_core_n and rst_ring_n assert asynchronously and are released through
# synchronizers of their own clock: bound the wire to one core period
set_max_delay 9.52 -ignore_clock_latency -from $resets
# no clock relation holds for them, so there is no hold check
set_false_path -hold -from $resets

# clock crossings
# clk_core into clk_ring: asynchronous and synchronized, bounded to one core period
set_max_delay 9.52 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# clk_ring into clk_core: asynchronous and synchronized, bounded to one core period
set_max_delay 9.52 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
