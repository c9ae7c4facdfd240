export DESIGN_NAME = tnr
export DESIGN_NICKNAME = tnr
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# design: tnr, release 1.1, or tnr_sp, the derivative with single-port line
# memories; flow/VARIANT.mk holds its sources, macros and outline
VARIANT ?= tnr
export VARIANT
include $(PROJECT_DIR)/flow/$(VARIANT).mk

# sources
# A design file names its files from DESIGN_ROOT, by default its own folder.
DESIGN_ROOT ?= $(dir $(abspath $(DESIGN_JSON)))
export VERILOG_FILES := $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.join(sys.argv[2], f) for f in d["files"]))' $(abspath $(DESIGN_JSON)) $(abspath $(DESIGN_ROOT)))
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
