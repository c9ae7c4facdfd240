DESIGN_FILE := designs/tnr_sp.json
DESIGN_JSON ?= $(PROJECT_DIR)/$(DESIGN_FILE)
DESIGN_ROOT ?= $(PROJECT_DIR)
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_2P_1024x32_c2_bm_bist \
               RM_IHPSG13_1P_1024x64_c2_bm_bist \
               RM_IHPSG13_1P_512x32_c2_bm_bist

# First outline, before the derivative's own full pass: 2.6009 mm2 of macros
# and 0.93 mm2 of routed cells, release 1.1's 0.9246 mm2 and the line
# buffers' new registers, at 53%.
export CORE_AREA = 6662000
