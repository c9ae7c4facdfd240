SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# flow settings
include flow/config.mk

# Each design builds in a folder of its own: release 1.1 in build/, the
# derivative in build/tnr_sp/. Any target with the prefix sp- is the same
# target for the derivative, for example make sp-place or make sp-signoff.
BUILD_DIR := $(if $(filter tnr,$(VARIANT)),build,build/$(VARIANT))
SIGNOFF_CONFIG := signoff/$(VARIANT).toml
SIGNOFF_ECO_CONFIG := signoff/$(VARIANT)_eco.toml
MACRO_SCRIPTS := flow/macros.tcl flow/macros_$(VARIANT).tcl
export BUILD_DIR

sp-%: FORCE
	$(MAKE) VARIANT=tnr_sp $*
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export FLOW_DIR := $(CURDIR)/flow
export RESULTS_DIR := $(CURDIR)/$(BUILD_DIR)/flow
export REPORTS_DIR := $(RESULTS_DIR)/reports
LOG_DIR := $(RESULTS_DIR)/logs
STAMP_DIR := $(RESULTS_DIR)/stamps
ORFS_WORK := $(RESULTS_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export SYNTH_ODB := $(ORFS_RESULTS)/1_synth.odb
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

# A stage reruns when the hash of its input files and settings changes, not
# when a date does: each stamp is rewritten only if its hash differs.
define stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(foreach v,$(2),$(v)=$($(v)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

define run_openroad
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(3) $(OPENROAD) $(1) 2>&1 | tee $(LOG_DIR)/$(2).log
endef

# synthesis
SYNTH_SETTINGS := DESIGN_JSON SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL ABC_AREA ABC_CLOCK_PERIOD_IN_PS
SYNTH_INPUTS = $(VERILOG_FILES) flow/config.mk flow/$(VARIANT).mk $(ADDITIONAL_LIBS)

$(STAMP_DIR)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_ODB): $(STAMP_DIR)/synth
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) clean_synth synth

.PHONY: synth
synth: $(SYNTH_ODB)

# floorplan and power grid
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_AREA DIE_ASPECT_RATIO CORE_MARGIN MACRO_HALO REMOVE_ABC_BUFFERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FLOORPLAN_INPUTS = $(ORFS_RESULTS)/1_2_yosys.v flow/common.tcl flow/floorplan.tcl flow/floorplan_$(VARIANT).tcl flow/pins.tcl $(MACRO_SCRIPTS)
PDN_INPUTS = $(RESULTS_DIR)/2_floorplan.odb flow/common.tcl flow/pdn.tcl

$(STAMP_DIR)/floorplan: $(SYNTH_ODB) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	$(call run_openroad,flow/floorplan.tcl,2_floorplan)

$(STAMP_DIR)/pdn: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS),)

$(RESULTS_DIR)/2_pdn.odb: $(STAMP_DIR)/pdn
	$(call run_openroad,flow/pdn.tcl,2_pdn)

.PHONY: floorplan
floorplan: $(RESULTS_DIR)/2_pdn.odb

# placement
PLACE_SETTINGS := PLACE_DENSITY SCAN_CHAINS_CORE SCAN_CHAINS_RING
GLOBAL_PLACE_INPUTS = $(RESULTS_DIR)/2_pdn.odb flow/common.tcl flow/global_place.tcl flow/scan.tcl $(SDC_FILE)
PLACE_INPUTS = $(RESULTS_DIR)/3_1_global_place.odb flow/common.tcl $(MACRO_SCRIPTS) flow/place.tcl flow/spares.tcl $(SDC_FILE)
REPORT_INPUTS = $(RESULTS_DIR)/3_place.odb flow/common.tcl flow/report.tcl $(SDC_FILE)
MODES := func shift

$(STAMP_DIR)/global_place: $(RESULTS_DIR)/2_pdn.odb FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS),$(PLACE_SETTINGS))

$(RESULTS_DIR)/3_1_global_place.odb: $(STAMP_DIR)/global_place
	$(call run_openroad,flow/global_place.tcl,3_1_global_place)

$(STAMP_DIR)/place: $(RESULTS_DIR)/3_1_global_place.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(RESULTS_DIR)/3_place.odb: $(STAMP_DIR)/place
	$(call run_openroad,flow/place.tcl,3_place)

$(STAMP_DIR)/report: $(RESULTS_DIR)/3_place.odb FORCE
	$(call stamp,$(REPORT_INPUTS),MODES)

$(REPORTS_DIR)/timing_%.txt: $(STAMP_DIR)/report
	$(call run_openroad,flow/report.tcl,3_report_$*,TNR_MODE=$*)

.PHONY: place
place: $(RESULTS_DIR)/3_place.odb $(foreach mode,$(MODES),$(REPORTS_DIR)/timing_$(mode).txt)

# clock tree
# CLOCK_PLAN picks release 1.1's tree or release 1.0's (flow/cts.tcl).
CLOCK_PLAN ?= 1.1
export CLOCK_PLAN
CTS_INPUTS = $(RESULTS_DIR)/3_place.odb flow/common.tcl $(MACRO_SCRIPTS) flow/clock_lead.tcl flow/clock_trunk.tcl flow/cts.tcl $(SDC_FILE)
STAGE_REPORT_INPUTS = flow/common.tcl $(MACRO_SCRIPTS) flow/clock_lead.tcl flow/stage_report.tcl $(SDC_FILE)

$(STAMP_DIR)/cts: $(RESULTS_DIR)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS),MACRO_HALO CLOCK_PLAN)

$(RESULTS_DIR)/4_cts.odb: $(STAMP_DIR)/cts
	$(call run_openroad,flow/cts.tcl,4_cts)

$(STAMP_DIR)/report_4_cts: $(RESULTS_DIR)/4_cts.odb FORCE
	$(call stamp,$(RESULTS_DIR)/4_cts.odb $(STAGE_REPORT_INPUTS),MODES)

$(REPORTS_DIR)/4_cts_%.txt: $(STAMP_DIR)/report_4_cts
	$(call run_openroad,flow/stage_report.tcl,4_report_$*,STAGE=4_cts TNR_MODE=$*)

.PHONY: cts
cts: $(RESULTS_DIR)/4_cts.odb $(foreach mode,$(MODES),$(REPORTS_DIR)/4_cts_$(mode).txt)

# routing
ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER
GLOBAL_ROUTE_INPUTS = $(RESULTS_DIR)/4_cts.odb flow/common.tcl flow/global_route.tcl flow/macro_diodes.tcl $(SDC_FILE)
ROUTE_INPUTS = $(RESULTS_DIR)/5_1_grt.odb flow/common.tcl flow/route.tcl flow/macro_diodes.tcl flow/macro_antennas.tcl $(SDC_FILE)

$(STAMP_DIR)/global_route: $(RESULTS_DIR)/4_cts.odb FORCE
	$(call stamp,$(GLOBAL_ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(RESULTS_DIR)/5_1_grt.odb: $(STAMP_DIR)/global_route
	$(call run_openroad,flow/global_route.tcl,5_1_grt)

$(STAMP_DIR)/report_5_1_grt: $(RESULTS_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(RESULTS_DIR)/5_1_grt.odb $(STAGE_REPORT_INPUTS),MODES)

$(REPORTS_DIR)/5_1_grt_%.txt: $(STAMP_DIR)/report_5_1_grt
	$(call run_openroad,flow/stage_report.tcl,5_1_report_$*,STAGE=5_1_grt TNR_MODE=$*)

.PHONY: global-route
global-route: $(RESULTS_DIR)/5_1_grt.odb $(foreach mode,$(MODES),$(REPORTS_DIR)/5_1_grt_$(mode).txt)

$(STAMP_DIR)/route: $(RESULTS_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(RESULTS_DIR)/5_route.odb: $(STAMP_DIR)/route
	$(call run_openroad,flow/route.tcl,5_route)

# repair on the extracted layout in three rounds, then a round that mends
# slew alone, and fill. Each round reads the sign-off command's extraction
# of its input; $(3) is its script. A round's repair_design times its new
# buffers' nets without parasitics, so the next round checks them on the
# extraction: in run clock11_c8 the second round's fanout buffers on the
# ring crossing left setup 0.609 ns short, which the third round repairs.
define eco_round
$(STAMP_DIR)/eco_$(2): $(RESULTS_DIR)/$(1).odb FORCE
	$$(call stamp,$(RESULTS_DIR)/$(1).odb flow/common.tcl flow/clock_lead.tcl flow/$(3).tcl flow/macro_diodes.tcl flow/macro_antennas.tcl $(SDC_FILE),ROUTE_SETTINGS)

$(RESULTS_DIR)/$(2).odb: $(STAMP_DIR)/eco_$(2)
	@mkdir -p $(LOG_DIR)
	-signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D final=$(1) --only parasitics \
	  --out $(RESULTS_DIR)/parasitics_$(1) > $(LOG_DIR)/$(2)_parasitics.log 2>&1
	test -s $(RESULTS_DIR)/parasitics_$(1)/parasitics/slow_1p08V_125C.spef
	test -s $(RESULTS_DIR)/parasitics_$(1)/parasitics/fast_1p32V_m40C.spef
	$$(call run_openroad,flow/$(3).tcl,$(2),ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_PARASITICS=$(RESULTS_DIR)/parasitics_$(1))
endef
$(eval $(call eco_round,5_route,6_1_eco,eco))
$(eval $(call eco_round,6_1_eco,6_2_eco,eco))
$(eval $(call eco_round,6_2_eco,6_3_eco,eco))
$(eval $(call eco_round,6_3_eco,6_final,eco_slew))

$(STAMP_DIR)/report_6_final: $(RESULTS_DIR)/6_final.odb FORCE
	$(call stamp,$(RESULTS_DIR)/6_final.odb $(STAGE_REPORT_INPUTS),MODES)

$(REPORTS_DIR)/6_final_%.txt: $(STAMP_DIR)/report_6_final
	$(call run_openroad,flow/stage_report.tcl,6_report_$*,STAGE=6_final TNR_MODE=$*)

# The layer map's LEF paths count from the DEF's folder, so the GDS is
# streamed with a technology file written beside the DEF.
GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

# def2stream exits with its count of errors. The SRAM LEFs also hold the
# bit-cell kit's cells, which have no GDS and are never placed, so only
# those errors are let through.
define stream_gds
$(1)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(1)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $(1) --map-files $(PLATFORM_DIR)/sg13g2.map

$(1)/6_final.gds: $(1)/6_final.odb $(1)/klayout.lyt
	@mkdir -p $(1)/logs
	-klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1
	! grep ERROR $(1)/logs/6_gds.log | grep -v "LEF Cell 'RM_IHPSG13_[12]P_BITKIT_[A-Za-z0-9_]*' has no matching GDS"
	grep -q "No orphan cells" $(1)/logs/6_gds.log
	test -s $$@
endef
$(eval $(call stream_gds,$(RESULTS_DIR)))

.PHONY: route
route: $(RESULTS_DIR)/6_final.gds $(foreach mode,$(MODES),$(REPORTS_DIR)/6_final_$(mode).txt)

# hand-off views
VIEWS_DIR := $(CURDIR)/$(BUILD_DIR)/views
VIEWS_OPENROAD := openroad -no_init -exit -threads 2
export VIEWS_DIR
export VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
export VIEW_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
export VIEW_LIBS_typ_1p20V_25C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export VIEW_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)
VIEW_SETTINGS := VIEW_CORNERS MODES VIEW_LIBS_slow_1p08V_125C VIEW_LIBS_typ_1p20V_25C VIEW_LIBS_fast_1p32V_m40C

# The sign-off command's extraction of 6_final, one SPEF a corner. Another
# folder of such files can stand in for it (VIEWS_PARASITICS=DIR on make's
# command line). Not exported: make sp-TARGET runs a second make for the
# derivative, which would otherwise inherit release 1.1's folder.
FINAL_PARASITICS := $(RESULTS_DIR)/parasitics_6_final/parasitics
VIEWS_PARASITICS ?= $(FINAL_PARASITICS)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_PARASITICS)/$(corner).spef)

$(foreach corner,$(VIEW_CORNERS),$(FINAL_PARASITICS)/$(corner).spef) &: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(LOG_DIR)
	-signoff run $(SIGNOFF_CONFIG) -j 2 -D final=6_final --only parasitics \
	  --out $(RESULTS_DIR)/parasitics_6_final > $(LOG_DIR)/6_final_parasitics.log 2>&1
	$(foreach corner,$(VIEW_CORNERS),test -s $(FINAL_PARASITICS)/$(corner).spef && ) true

VIEW_SOURCES = $(SDC_FILE) flow/views.tcl flow/timing_view.tcl flow/constraints_view.tcl scripts/check_views.sh
VIEW_NAMES = tnr.gds tnr.lef tnr.v tnr_physical.v \
  $(foreach corner,$(VIEW_CORNERS),tnr_$(corner).lib tnr_$(corner).spef) \
  $(foreach mode,$(MODES),tnr_$(mode).sdc)

# read_spef goes on past an extraction of another netlist with a warning, so
# any warning in a view's session fails the view
define run_view
	@mkdir -p $(4) $(5)
	$(3) $(VIEWS_OPENROAD) $(1) 2>&1 | tee $(4)/$(2).log
	! grep '^\[WARNING' $(4)/$(2).log
endef

# The views of one revision: $(1) its name, $(2) its results folder, $(3)
# the views folder, $(4) the folder of its SPEFs, one a corner.
define view_rules
$(STAMP_DIR)/views_$(1): $(2)/6_final.odb $(2)/6_final.gds $(foreach corner,$(VIEW_CORNERS),$(4)/$(corner).spef) FORCE
	$$(call stamp,$(2)/6_final.odb $(2)/6_final.gds $(foreach corner,$(VIEW_CORNERS),$(4)/$(corner).spef) $(VIEW_SOURCES),$(VIEW_SETTINGS))

# layout views
$(3)/tnr.gds: $(STAMP_DIR)/views_$(1)
	@mkdir -p $(3)
	cp $(2)/6_final.gds $$@

$(3)/tnr.lef $(3)/tnr.v $(3)/tnr_physical.v &: $(STAMP_DIR)/views_$(1)
	$$(call run_view,flow/views.tcl,views_layout,RESULTS_DIR=$(2) VIEWS_DIR=$(3),$(2)/logs,$(3))

# write_timing_model counts the clock port's driving cell into every arc, so
# the timing models are written from a copy of the constraints without it
$(2)/views_model.sdc: $(STAMP_DIR)/views_$(1)
	grep -v '^ *set_driving_cell ' $(SDC_FILE) > $$@
	! grep -n set_driving_cell $$@

$(3)/tnr_%.lib: $(2)/views_model.sdc
	$$(call run_view,flow/timing_view.tcl,views_$$*,RESULTS_DIR=$(2) VIEWS_DIR=$(3) VIEWS_PARASITICS=$(4) VIEW_CORNER=$$* TNR_MODE=func VIEWS_SDC=$$<,$(2)/logs,$(3))

# constraints and parasitics
$(3)/tnr_%.sdc: $(STAMP_DIR)/views_$(1)
	$$(call run_view,flow/constraints_view.tcl,views_$$*,RESULTS_DIR=$(2) VIEWS_DIR=$(3) VIEWS_PARASITICS=$(4) TNR_MODE=$$*,$(2)/logs,$(3))

$(3)/tnr_%.spef: $(STAMP_DIR)/views_$(1)
	@mkdir -p $(3)
	cp $(4)/$$*.spef $$@

# checks and checksums
$(3)/SHA256SUMS: $(addprefix $(3)/,$(VIEW_NAMES))
	bash scripts/check_views.sh $$^
	cd $(3) && sha256sum $$(notdir $$^) > $$(@F)

# one session at a time, beside a full run that holds the other cores
.NOTPARALLEL: $(3)/SHA256SUMS
endef

# revision A, the base, and revision B, the metal ECO on it
REVB_PARASITICS := $(CURDIR)/$(BUILD_DIR)/flow_revb/parasitics_6_final/parasitics
$(eval $(call view_rules,base,$(RESULTS_DIR),$(VIEWS_DIR),$(VIEWS_PARASITICS)))
$(eval $(call view_rules,revb,$(CURDIR)/$(BUILD_DIR)/flow_revb,$(CURDIR)/$(BUILD_DIR)/views_revb,$(REVB_PARASITICS)))

.PHONY: views views-revb
views: $(VIEWS_DIR)/SHA256SUMS
views-revb: $(CURDIR)/$(BUILD_DIR)/views_revb/SHA256SUMS

# checks
.PHONY: check-floorplan flow-ci
check-floorplan: $(RESULTS_DIR)/3_place.odb
	openroad -no_init -exit -python scripts/check_floorplan.py $<

# global placement leaves cells in the macro halos until legalization, so the
# floorplan check reads the legalized database
flow-ci: $(RESULTS_DIR)/3_place.odb
	$(call run_openroad,flow/check_constraints.tcl,ci_constraints_func,TNR_MODE=func)
	$(call run_openroad,flow/check_constraints.tcl,ci_constraints_shift,TNR_MODE=shift)
	openroad -no_init -exit -python scripts/check_floorplan.py $<

# own checks
.PHONY: four-state scan-flush
scan-flush: $(RESULTS_DIR)/3_place.odb
	bash scripts/scan_flush.sh $< $(RESULTS_DIR)/scan_chains.def

four-state: $(SYNTH_ODB)
	bash scripts/four_state.sh $(ORFS_RESULTS)/1_2_yosys.v

# revision B from the patches in eco/, built and run in build/eco
ECO_DIR := $(CURDIR)/$(BUILD_DIR)/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_ORFS := $(ECO_DIR)/orfs
ECO_SYNTH_ODB := $(ECO_ORFS)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_synth.odb
ECO_SOURCE_INPUTS = $(shell git ls-files rtl model tb tests doc design.json designs) $(wildcard eco/*.patch) scripts/eco_bench.sh
design_files = $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.join(sys.argv[2], f) for f in d["files"]))' $(1) $(2))

.PHONY: eco-bench
eco-bench:
	bash scripts/eco_bench.sh

$(STAMP_DIR)/eco_source: FORCE
	$(call stamp,$(ECO_SOURCE_INPUTS),)

# the copy's own design.json, and build/eco/design.json with its paths named
# from the project's root, for the sign-off command
$(ECO_SOURCE)/$(DESIGN_FILE) $(ECO_DIR)/design.json &: $(STAMP_DIR)/eco_source
	bash scripts/eco_bench.sh --source-only

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/$(DESIGN_FILE) $(ECO_DIR)/design.json

# The patched copy's file list is read when the recipe runs, after the copy
# is made, so a file that a patch adds is hashed too.
$(STAMP_DIR)/eco_synth: $(ECO_SOURCE)/$(DESIGN_FILE) FORCE
	$(call stamp,$(call design_files,$(ECO_SOURCE)/$(DESIGN_FILE),$(ECO_SOURCE)) flow/config.mk flow/$(VARIANT).mk $(ADDITIONAL_LIBS),$(SYNTH_SETTINGS))

$(ECO_SYNTH_ODB): $(STAMP_DIR)/eco_synth
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(ECO_SOURCE)/$(DESIGN_FILE) DESIGN_ROOT=$(ECO_SOURCE) \
	  WORK_HOME=$(ECO_ORFS) clean_synth synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_ODB)

# Revision B in metal on the routed base: the base database is read, never
# rebuilt, and the stage fails where more than ECO_LIMIT cells are added,
# moved or resized. Its folders are private to the stage's own targets:
# inherited, they would send the base's stamps and stages to them when make
# visits the base's chain through this target first.
ECO_BASE := $(RESULTS_DIR)/6_final.odb
ECO_RESULTS := $(CURDIR)/$(BUILD_DIR)/flow_revb
ECO_LIMIT := 250

$(STAMP_DIR)/eco_route: $(ECO_BASE) FORCE
	$(call stamp,$(ECO_BASE) flow/common.tcl flow/eco_revb.tcl flow/macro_antennas.tcl scripts/eco_count.py $(SDC_FILE),ROUTE_SETTINGS ECO_LIMIT)

$(ECO_RESULTS)/6_final.odb: private RESULTS_DIR := $(ECO_RESULTS)
$(ECO_RESULTS)/6_final.odb: private REPORTS_DIR := $(ECO_RESULTS)/reports
$(ECO_RESULTS)/6_final.odb: private LOG_DIR := $(ECO_RESULTS)/logs
$(ECO_RESULTS)/6_final.odb: $(STAMP_DIR)/eco_route
	$(call run_openroad,flow/eco_revb.tcl,6_eco_revb,ECO_BASE=$(ECO_BASE))
	python3 scripts/eco_count.py $(ECO_BASE) $@ --limit $(ECO_LIMIT) | tee $(LOG_DIR)/6_eco_count.log

$(eval $(call stream_gds,$(ECO_RESULTS)))

# The cells that the change touched, antenna diodes included, must be the
# [frozen] except list of signoff/tnr_eco.toml: a new base can give the
# change other spares or diodes, and the list is then derived again.
$(ECO_RESULTS)/eco_cells.txt: $(ECO_RESULTS)/6_final.odb FORCE
	python3 scripts/eco_count.py $(ECO_BASE) $< --limit $(ECO_LIMIT) --changed $@.new \
	  --frozen $(SIGNOFF_ECO_CONFIG) | tee $(ECO_RESULTS)/logs/6_eco_cells.log
	mv $@.new $@

.PHONY: eco-route
eco-route: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/eco_cells.txt

# timing of the changed cone on the sign-off command's extraction
$(ECO_RESULTS)/reports/6_eco_timing.txt: private RESULTS_DIR := $(ECO_RESULTS)
$(ECO_RESULTS)/reports/6_eco_timing.txt: private REPORTS_DIR := $(ECO_RESULTS)/reports
$(ECO_RESULTS)/reports/6_eco_timing.txt: private LOG_DIR := $(ECO_RESULTS)/logs
$(foreach corner,$(VIEW_CORNERS),$(REVB_PARASITICS)/$(corner).spef) &: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(ECO_RESULTS)/logs
	-signoff run $(SIGNOFF_ECO_CONFIG) -j 2 --only parasitics \
	  --out $(ECO_RESULTS)/parasitics_6_final > $(ECO_RESULTS)/logs/6_eco_parasitics.log 2>&1
	$(foreach corner,$(VIEW_CORNERS),test -s $(REVB_PARASITICS)/$(corner).spef && ) true

$(ECO_RESULTS)/reports/6_eco_timing.txt: $(ECO_RESULTS)/6_final.odb flow/eco_revb_timing.tcl \
  $(REVB_PARASITICS)/slow_1p08V_125C.spef $(REVB_PARASITICS)/fast_1p32V_m40C.spef
	$(call run_openroad,flow/eco_revb_timing.tcl,6_eco_timing,TNR_MODE=func ECO_PARASITICS=$(ECO_RESULTS)/parasitics_6_final)

.PHONY: eco-timing
eco-timing: $(ECO_RESULTS)/reports/6_eco_timing.txt

# power
# The tree stage's estimate reads the workload's activity from a sign-off
# run; the breakdown reads a sign-off run's power table and extraction.
TREE_POWER_ACTIVITY ?= build/signoff/$(VARIANT)/activity/activity.tcl
POWER_RUN ?= build/signoff/$(VARIANT)

.PHONY: tree-power power-breakdown
tree-power: $(RESULTS_DIR)/4_cts.odb
	$(call run_openroad,flow/tree_power.tcl,4_tree_power,TREE_POWER_ODB=$< TREE_POWER_ACTIVITY=$(TREE_POWER_ACTIVITY))

# clk_core's register latency, mean arrival, latest macro clock pin and
# macro clock lead at every corner of the routed base, on the stage report's
# extraction (flow/clock_corners.tcl); it changes no stage
.PHONY: clock-corners
clock-corners:
	test -s $(RESULTS_DIR)/6_final_func.spef
	$(call run_openroad,flow/clock_corners.tcl,6_clock_corners,STAGE=6_final TNR_MODE=func)

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN) --out $(POWER_RUN)/power_breakdown.tsv
	column -t -s$$'\t' $(POWER_RUN)/power_breakdown.tsv

# the strict antenna deck on both revisions' GDS (scripts/antenna_strict.sh);
# signoff.sh runs it too, beside the sign-off command
ANTENNA_THREADS ?= 2
.PHONY: antenna
antenna: route eco-route
	bash scripts/antenna_strict.sh $(BUILD_DIR)/flow/6_final.gds $(BUILD_DIR)/flow/6_final.odb $(BUILD_DIR)/antenna_base $(ANTENNA_THREADS) & \
	bash scripts/antenna_strict.sh $(BUILD_DIR)/flow_revb/6_final.gds $(BUILD_DIR)/flow_revb/6_final.odb $(BUILD_DIR)/antenna_revb $(ANTENNA_THREADS); \
	revb=$$?; wait $$!; base=$$?; test $$base = 0 -a $$revb = 0

# integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# sign-off
# Rebuilds both revisions to GDS and their hand-off views where their inputs
# changed: the base, then revision B in metal on it. The sign-off command
# runs on each configuration, and the project's own checks on each routed
# database; with make -j the base's run starts while revision B and the
# views are built. A revision's recipe goes on past a failed check, and the
# summary fails unless both revisions ran and passed.
.PHONY: signoff signoff-base signoff-revb
signoff: signoff-base signoff-revb views views-revb
	bash scripts/signoff.sh summary

signoff-base: route
	-bash scripts/signoff.sh base

signoff-revb: eco-synth eco-route eco-timing
	-bash scripts/signoff.sh revb

# IR-drop feed points from the power grid, committed as signoff/VARIANT.power.toml
# (signoff/tnr.power.toml is locked; the derivative's table serves the
# stand-in for its IR-drop check, signoff/tnr_sp_ir.toml)
.PHONY: power-sources
power-sources: $(RESULTS_DIR)/2_pdn.odb
	POWER_SOURCES=$(CURDIR)/signoff/$(VARIANT).power.toml $(OPENROAD) flow/power_sources.tcl
