include = ["signoff/tnr.limits.toml", "signoff/tnr.power.toml"]
# the patched copy's design.json with its paths named from the project's
# root, written by make eco-source (scripts/eco_bench.sh --source-only)
design = "build/eco/design.json"
patience = 4

[vars]
final = "6_final"

# patched copy from make eco-source, its netlist from make eco-synth and the
# layout from make eco-route
[files]
synth = "build/eco/orfs/results/ihp-sg13g2/tnr/base/1_2_yosys.v"
odb = "build/flow_revb/$final.odb"
gds = "build/flow_revb/$final.gds"

# The base layers are not kept: the seed term's wires are new metal, and
# the two spare gates move beside the hold mux where their group lies far
# from it (flow/eco_revb.tcl).
[frozen]
start = "build/flow/6_final.odb"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline", "placement", "netlist"]
except = ["spare_0_o21ai_1", "spare_0_and2_1", "u_labeler._6963_"]
reason = "revision B's seed term: the two spare gates leave their tie cell for both keep terms, loop_masked and the old a22oi term, and the issue_seed hold mux takes their output on A2; the gates are moved beside the hold mux when their group lies over 1,000 um of new wire from it"

# change budget of the ECO: the specification's 250 cells added or moved;
# only the two spare gates may move
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 2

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

# release 1.1: 10% under release 1.0's 52.94 mW (run release_10) on the same
# workload, mode, corner and window
[[goal]]
figure = "power_mw"
max = 47.6

[[goal]]
figure = "workload_ns"
min = 308476
max = 308477
