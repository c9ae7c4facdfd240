DESIGN_FILE := designs/tnr_sp.json
DESIGN_JSON ?= $(PROJECT_DIR)/$(DESIGN_FILE)
DESIGN_ROOT ?= $(PROJECT_DIR)
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_2P_1024x32_c2_bm_bist \
               RM_IHPSG13_1P_1024x64_c2_bm_bist \
               RM_IHPSG13_1P_512x32_c2_bm_bist

# Frozen outline: 0.8755 mm2 of routed cells (fill aside) and 2.6009 mm2 of
# macros at 53%. The first full pass on a 6.662 mm2 core (run sp_first) had
# 0.8673 mm2 of cells after global route, and release 1.1 grew by 0.94%
# from there to its final database; the scan netlist's 0.6982 mm2 grows by
# 25% in all.
export CORE_AREA = 6559000
