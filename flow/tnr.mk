DESIGN_FILE := design.json
DESIGN_JSON ?= $(PROJECT_DIR)/$(DESIGN_FILE)
SRAM_MASTERS = RM_IHPSG13_2P_1024x32_c2_bm_bist \
               RM_IHPSG13_1P_1024x64_c2_bm_bist \
               RM_IHPSG13_1P_512x32_c2_bm_bist

# Frozen outline: 0.9246 mm2 of routed cells (fill aside) and 3.5135 mm2 of
# macros at 53%. The routed cells are the scan netlist's 0.6882 mm2 plus 34%
# for spares, the tree, repair and hold buffers.
export CORE_AREA = 8374000
