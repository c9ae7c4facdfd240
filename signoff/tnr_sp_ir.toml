# Stand-in for the IR-drop check of signoff/tnr_sp.toml and
# signoff/tnr_sp_eco.toml: the locked signoff/tnr.power.toml holds release
# 1.1's feed points, which lie off the derivative's die, so this
# configuration takes the derivative's own (make sp-power-sources) and is run
# with --only power,ir, on revision B with -D flow=flow_revb.
include = ["signoff/tnr_sp.limits.toml", "signoff/tnr_sp.power.toml"]
design = "designs/tnr_sp.json"
patience = 4

# the final database; an earlier stage can be judged with -D final=3_place
[vars]
final = "6_final"
flow = "flow"

[files]
synth = "build/tnr_sp/flow/orfs/results/ihp-sg13g2/tnr/base/1_2_yosys.v"
odb = "build/tnr_sp/$flow/$final.odb"
gds = "build/tnr_sp/$flow/$final.gds"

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
