include = ["signoff/tnr_sp.limits.toml", "signoff/tnr.power.toml"]
# the patched copy's design file with its paths named from the project's
# root, written by make sp-eco-source (scripts/eco_bench.sh --source-only)
design = "build/tnr_sp/eco/design.json"
patience = 4

[vars]
final = "6_final"

# patched copy from make sp-eco-source, its netlist from make sp-eco-synth
# and the layout from make sp-eco-route
[files]
synth = "build/tnr_sp/eco/orfs/results/ihp-sg13g2/tnr/base/1_2_yosys.v"
odb = "build/tnr_sp/flow_revb/$final.odb"
gds = "build/tnr_sp/flow_revb/$final.gds"

# The except list is the one that make sp-eco-route derived on the
# derivative's routed database (run release_12h, commit 2531165, the line
# memories' write data gated): spare group 20's two gates and the
# issue_seed hold mux. (On the RTL before the gating, runs sp_second to
# release_12b, it was spare group 22 and u_labeler._3776_.) The antenna
# diode on a rerouted net and the fill beside it are no change to this
# check.
[frozen]
start = "build/tnr_sp/flow/6_final.odb"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline", "placement", "netlist"]
except = ["spare_20_o21ai_1", "spare_20_and2_1", "u_labeler._4662_"]
reason = "revision B's seed term: the two spare gates leave their tie cell for both keep terms, loop_masked and the old a22oi term, and the issue_seed hold mux takes their output on A2"

# change budget of the metal ECO
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 250

[[mode]]
name = "func"
sdc = ["flow/tnr.sdc"]
vars = { TNR_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/tnr.sdc"]
vars = { TNR_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-flop synchronizers of their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_ring_node.request", "u_regfile.acknowledge", "u_frame_control.core_ready"]
reason = "four-phase request and acknowledge of the register crossing, and the core ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_ring_node.hold_*", "u_regfile.u_ring_node.request_data*", "u_regfile.result_*"]
reason = "address, data and result held stable while the synchronized request or acknowledge is high"
