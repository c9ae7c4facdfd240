export DESIGN_NAME = tnr
export DESIGN_NICKNAME = tnr
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_1024x32_c2_bm_bist \
               RM_IHPSG13_1P_1024x64_c2_bm_bist \
               RM_IHPSG13_1P_512x32_c2_bm_bist

# sources
export VERILOG_FILES := $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.join(os.path.dirname(sys.argv[1]), f) for f in d["files"]))' $(abspath $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_DIR)/flow/tnr.sdc

# macros
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export CORNERS = slow fast
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9520
export NUM_CORES = 8

# floorplan
export CORE_UTILIZATION = 53
# Frozen outline: 0.9246 mm2 of routed cells (fill aside) and 3.5135 mm2 of
# macros at 53%. The routed cells are the scan netlist's 0.6882 mm2 plus 34%
# for spares, the tree, repair and hold buffers.
export CORE_AREA = 8374000
export DIE_ASPECT_RATIO = 1.4
export CORE_MARGIN = 10
export MACRO_HALO = 20
export REMOVE_ABC_BUFFERS = 1
export SCAN_CHAINS_CORE = 8
export SCAN_CHAINS_RING = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
