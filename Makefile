# Isaacite-DCP build

SHELL := /bin/bash
.DELETE_ON_ERROR:

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES := 4
export NUM_CORES

TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

STAGE := flow/scripts/run_stage.sh

.PHONY: all setup slice-synth slice-floorplan slice-place slice-equiv \
        check-withdrawn check-floorplan early-slice ci ci-bench

all: slice-place

# Platform copy without the withdrawn memory
PLATFORM_COPY := $(BUILD)/platform/asap7

setup:
	@$(STAGE) platform $(BUILD)/stamps \
	  "flow/scripts/setup_platform.sh $(FLOW_HOME)/platforms/asap7/config.mk" \
	  "$(PLATFORM_COPY)/config.mk" \
	  flow/scripts/setup_platform.sh $(PLATFORM_COPY)

# Slice synthesis
SLICE_WORK := $(BUILD)/dcp_slice
SLICE_PICTURE := $(BUILD)/slice_flow/placed.png
SLICE_STAMPS := $(SLICE_WORK)/stamps
COMMON_SOURCES := $(addprefix rtl/common/,dcp_hash_pkg.sv dcp_pkg.sv dcp_clock_gate.sv dcp_sync.sv \
  dcp_sram_sp.sv dcp_sram_rf.sv)
SLICE_LISTS := rtl/slice/cuckoo_sources.f rtl/slice/slice_sources.f
SLICE_SOURCES = $(shell sed -e 's|//.*||' -e 's|#.*||' $(SLICE_LISTS) 2>/dev/null)
SLICE_SDC := constraints/dcp_slice_flow.sdc
SLICE_NETLIST := $(SLICE_WORK)/synth/dcp_slice.v
LIBERTY_DIR := $(PLATFORM_COPY)/lib/NLDM
SLOW_LIBERTY := $(foreach vt,LVT SLVT, \
  $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(LIBERTY_DIR)/fakeram7_128x64.lib $(LIBERTY_DIR)/fakeregfile_128x64.lib
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFLQNx* \
  DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*

slice-synth: setup
	@$(STAGE) slice-synth $(SLICE_STAMPS) \
	  "$(SLICE_LISTS) $(SLICE_SOURCES) rtl/common $(TOOLS_DIR)/synth.tcl $(SLICE_SDC) $(SLOW_LIBERTY)" \
	  "$(SLICE_NETLIST)" \
	  env SYNTH_TOP=dcp_slice SYNTH_NETLIST=$(SLICE_NETLIST) SYNTH_STAGES=$(SLICE_WORK)/synth/stages \
	    SYNTH_THREADS=$(NUM_CORES) SYNTH_FILES="$(COMMON_SOURCES)" SYNTH_LISTS="$(SLICE_LISTS)" SYNTH_SDC=$(SLICE_SDC) \
	    SYNTH_LIBERTY="$(SLOW_LIBERTY)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    flow/scripts/logged.sh $(SLICE_WORK)/synth/synth.log $(SYNTH_COMMAND)

# Slice flow through placement, one database a step
SLICE_CONFIG := flow/dcp_slice/config.mk
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/dcp_slice/base
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/$(SLICE_CONFIG) WORK_HOME=$(ROOT)/$(SLICE_WORK) NUM_CORES=$(NUM_CORES)
SLICE_SETTINGS := $(SLICE_CONFIG) $(SLICE_SDC) $(TOOLS_DIR)/tools.mk

slice-floorplan: slice-synth
	@$(STAGE) 1_synth $(SLICE_STAMPS) \
	  "$(SLICE_NETLIST) $(SLICE_SETTINGS)" "$(SLICE_RESULTS)/1_synth.odb" \
	  $(SLICE_ORFS) do-yosys do-1_synth
	@$(STAGE) 2_1_floorplan $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/1_synth.odb $(SLICE_SETTINGS) flow/scripts/slice_post_floorplan.tcl \
	   flow/scripts/macro_ties.tcl flow/scripts/scan_swap.tcl" \
	  "$(SLICE_RESULTS)/2_1_floorplan.odb" \
	  $(SLICE_ORFS) do-2_1_floorplan
	@$(STAGE) 2_2_floorplan_macro $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/2_1_floorplan.odb $(SLICE_SETTINGS) flow/scripts/slice_macros.tcl" \
	  "$(SLICE_RESULTS)/2_2_floorplan_macro.odb" \
	  $(SLICE_ORFS) do-2_2_floorplan_macro
	@$(STAGE) 2_3_floorplan_tapcell $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/2_2_floorplan_macro.odb $(SLICE_SETTINGS) flow/scripts/slice_tapcell.tcl" \
	  "$(SLICE_RESULTS)/2_3_floorplan_tapcell.odb" \
	  $(SLICE_ORFS) do-2_3_floorplan_tapcell
	@$(STAGE) 2_4_floorplan_pdn $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/2_3_floorplan_tapcell.odb $(SLICE_SETTINGS) flow/scripts/slice_pdn.tcl" \
	  "$(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.sdc" \
	  $(SLICE_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

slice-place: slice-floorplan
	@$(STAGE) 3_1_place_gp_skip_io $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/2_floorplan.odb $(SLICE_SETTINGS) flow/scripts/scan_stitch.tcl" \
	  "$(SLICE_RESULTS)/3_1_place_gp_skip_io.odb" \
	  $(SLICE_ORFS) do-3_1_place_gp_skip_io
	@$(STAGE) 3_2_place_iop $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/3_1_place_gp_skip_io.odb $(SLICE_SETTINGS) flow/scripts/slice_pins.tcl" \
	  "$(SLICE_RESULTS)/3_2_place_iop.odb" \
	  $(SLICE_ORFS) do-3_2_place_iop
	@$(STAGE) 3_3_place_gp $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/3_2_place_iop.odb $(SLICE_SETTINGS)" "$(SLICE_RESULTS)/3_3_place_gp.odb" \
	  $(SLICE_ORFS) do-3_3_place_gp
	@$(STAGE) 3_4_place_resized $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_SETTINGS)" "$(SLICE_RESULTS)/3_4_place_resized.odb" \
	  $(SLICE_ORFS) do-3_4_place_resized
	@$(STAGE) 3_5_place_dp $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/3_4_place_resized.odb $(SLICE_SETTINGS)" \
	  "$(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc" \
	  $(SLICE_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	@$(STAGE) 3_place_views $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc flow/scripts/slice_views.tcl" \
	  "$(SLICE_RESULTS)/3_place.def $(SLICE_RESULTS)/3_place.v $(SLICE_WORK)/3_place_timing.rpt \
	   $(SLICE_WORK)/3_place_congestion.rpt" \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=3_place_views
	@$(STAGE) 3_place_picture $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/3_place.def flow/scripts/save_picture.tcl" "$(SLICE_PICTURE)" \
	  env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(ROOT)/$(PLATFORM_COPY) \
	    DEF_FILE=$(ROOT)/$(SLICE_RESULTS)/3_place.def IMAGE_FILE=$(ROOT)/$(SLICE_PICTURE) \
	    openroad -no_splash -gui -exit flow/scripts/save_picture.tcl

# Equivalence of the placed netlist with the RTL, scan held off
SLICE_EQUIV := $(SLICE_WORK)/equiv

slice-equiv: slice-place
	@$(STAGE) slice-equiv $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/3_place.v $(COMMON_SOURCES) $(SLICE_LISTS) $(SLICE_SOURCES) $(TOOLS_DIR)" \
	  "$(SLICE_EQUIV)/report.json" \
	  sh -c '$(EQUIV_JOB) $(SLICE_EQUIV) dcp_slice $(SLICE_RESULTS)/3_place.v $(SLICE_WORK)/synth/stages core_clk \
	    "$(SLOW_LIBERTY)" $(COMMON_SOURCES) $(addprefix -f ,$(SLICE_LISTS)) && \
	    cd $$(realpath $(SLICE_EQUIV)) && $(EQUIV_COMMAND) job.yaml'

# Checks
check-withdrawn:
	python3 scripts/check_withdrawn.py $(PLATFORM_COPY) $(SLICE_WORK) $(wildcard $(BUILD)/dcp_tile $(BUILD)/tile_flow)

check-floorplan:
	$(SLICE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

early-slice:
	signoff run signoff/dcp_slice.toml --early $(SLICE_RESULTS)/3_place.def

# Benches and design checks of every level, each run in its own folder. The tile's mutants are drawn over
# every module, the slice's included, so the slice's run leaves them out to keep CI short.
ci-bench: eco-keys-source
	signoff run signoff/dcp_slice.toml --only lock,design,bench --out $(BUILD)/signoff/ci-dcp_slice
	signoff run signoff/dcp_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-dcp_tile -j 8

-include flow/dcp_tile/tile.mk
include eco/eco.mk
include eco/eco_keys.mk

# Everything that CI runs, in this order
CI_TARGETS := setup ci-bench sim-unit sim-unit-mutants slice-place slice-equiv check-floorplan early-slice eco-keys-synth early-tile-eco-keys \
  check-withdrawn

.NOTPARALLEL: ci
ci: $(CI_TARGETS)
	@echo "ci: $(words $(CI_TARGETS)) passed, 0 failed"

# Slice clock tree, routing and GDS, one database a step
include $(TOOLS_DIR)/slice_route.mk

.PHONY: slice-route slice-views signoff-slice

SLICE_ROUTE_CONFIG := flow/dcp_slice/route.mk
SLICE_ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/$(SLICE_ROUTE_CONFIG) WORK_HOME=$(ROOT)/$(SLICE_WORK) NUM_CORES=$(NUM_CORES) \
  CTS_ARGS="$(SLICE_CTS_ARGS)"
SLICE_ROUTE_SETTINGS := $(SLICE_SETTINGS) $(SLICE_ROUTE_CONFIG) $(TOOLS_DIR)/slice_route.mk
SLICE_TIMING = $(SLICE_ROUTE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/slice_timing.tcl
SLICE_ROUTED_PICTURE := $(BUILD)/slice_flow/routed.png

slice-route: slice-place
	@$(STAGE) 4_1_cts $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc $(SLICE_ROUTE_SETTINGS) \
	   flow/scripts/slice_pre_cts.tcl flow/scripts/slice_post_cts.tcl" \
	  "$(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc" \
	  $(SLICE_ROUTE_ORFS) do-4_1_cts do-4_cts
	@$(STAGE) 4_cts_timing $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc flow/scripts/slice_timing.tcl" \
	  "$(SLICE_WORK)/4_cts_timing.rpt" \
	  $(SLICE_TIMING) RUN_LOG_NAME_STEM=4_cts_timing SLICE_TIMING_STAGE=4_cts
	@$(STAGE) 5_1_grt $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc $(SLICE_ROUTE_SETTINGS)" \
	  "$(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_1_grt.sdc" \
	  $(SLICE_ROUTE_ORFS) do-5_1_grt
	@$(STAGE) 5_1_grt_timing $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_1_grt.sdc flow/scripts/slice_timing.tcl" \
	  "$(SLICE_WORK)/5_1_grt_timing.rpt" \
	  $(SLICE_TIMING) RUN_LOG_NAME_STEM=5_1_grt_timing SLICE_TIMING_STAGE=5_1_grt
	@$(STAGE) 5_2_route $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_1_grt.sdc $(SLICE_ROUTE_SETTINGS) flow/scripts/route_marker_eco.tcl" \
	  "$(SLICE_RESULTS)/5_2_route.odb" \
	  $(SLICE_ROUTE_ORFS) do-5_2_route
	@$(STAGE) 5_3_fillcell $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/5_2_route.odb $(SLICE_ROUTE_SETTINGS)" \
	  "$(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc" \
	  $(SLICE_ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	@$(STAGE) 6_final $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc $(SLICE_ROUTE_SETTINGS)" \
	  "$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.v \
	   $(SLICE_RESULTS)/6_final.sdc" \
	  $(SLICE_ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@$(STAGE) 6_gds $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/6_final.def $(SLICE_ROUTE_SETTINGS)" "$(SLICE_RESULTS)/6_final.gds" \
	  $(SLICE_ROUTE_ORFS) do-gds
	@$(STAGE) 6_final_timing $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.sdc flow/scripts/slice_timing.tcl" \
	  "$(SLICE_WORK)/6_final_timing.rpt" \
	  $(SLICE_TIMING) RUN_LOG_NAME_STEM=6_final_timing SLICE_TIMING_STAGE=6_final
	@$(STAGE) 6_final_picture $(SLICE_STAMPS) \
	  "$(SLICE_RESULTS)/6_final.def flow/scripts/save_picture.tcl" "$(SLICE_ROUTED_PICTURE)" \
	  env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(ROOT)/$(PLATFORM_COPY) \
	    DEF_FILE=$(ROOT)/$(SLICE_RESULTS)/6_final.def IMAGE_FILE=$(ROOT)/$(SLICE_ROUTED_PICTURE) \
	    openroad -no_splash -gui -exit flow/scripts/save_picture.tcl

# Slice abstract, with each corner's timing view written in a session of its own
SLICE_VIEWS := $(SLICE_WORK)/views
SLICE_VIEW_CORNERS := ss tt ff

slice-views: slice-route
	@for corner in $(SLICE_VIEW_CORNERS); do \
	  $(STAGE) views_$$corner $(SLICE_STAMPS) \
	    "$(SLICE_RESULTS)/6_final.odb $(SLICE_SDC) flow/scripts/slice_abstract.tcl" \
	    "$(SLICE_VIEWS)/dcp_slice_$$corner.lib $(SLICE_VIEWS)/dcp_slice_$$corner.insertion" \
	    $(SLICE_ROUTE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/slice_abstract.tcl \
	      RUN_LOG_NAME_STEM=views_$$corner SLICE_VIEW_CORNER=$$corner SLICE_VIEWS=$(ROOT)/$(SLICE_VIEWS) \
	    || exit 1; \
	done
	test -s $(SLICE_VIEWS)/dcp_slice.lef

# Full sign-off of the routed slice, one run on the machine at a time
# SIGNOFF_ARGS takes the command's options for a release, such as --release --record.
SIGNOFF_ARGS ?=
signoff-slice: slice-route
	@while pgrep -f "signoff[ ]run" > /dev/null; do echo "signoff-slice: another sign-off runs, waiting"; sleep 60; done
	signoff run signoff/dcp_slice.toml --out $(BUILD)/signoff/dcp_slice -j 4 $(SIGNOFF_ARGS)

# Gate-level and four-state simulation, and the layout checks beyond sign-off
include $(TOOLS_DIR)/gatesim.mk
include $(TOOLS_DIR)/resetsim.mk
include $(TOOLS_DIR)/idle.mk
include $(TOOLS_DIR)/unit.mk

# Proofs that the sign-off's two surviving mutants change no output
.PHONY: prove-mutants
prove-mutants:
	python3 tests/formal/prove_mutants.py --work $(BUILD)/tests_extra/formal

include $(TOOLS_DIR)/checks.mk
include scripts/ir/ir.mk
include $(TOOLS_DIR)/handoff.mk
include scripts/handoff/handoff.mk

# Every level from the checkout to GDS, the sign-off of each and the project's own checks.
# Each step runs even when an earlier one fails, and the summary names those that failed.
SIGNOFF_CHECKS := check-flat-timing check-clock-tree check-slvt check-outline check-pin-sides check-slice-utilization \
  check-withdrawn-all check-ir-tile handoff check-liberty check-withdrawn-handoff check-handoff-sdc sim-scan-slice \
  sim-scan-tile sim-xcheck sim-reset-random prove-mutants gatesim-selftest checks-selftest check-ir-selftest \
  check-liberty-selftest check-withdrawn-handoff-selftest check-handoff-sdc-selftest sim-reset-random-selftest \
  power-idle power-idle-selftest check-frozen-files check-frozen-files-selftest
.PHONY: signoff signoff-tile
signoff-tile: tile-eco-keys
	@while pgrep -f "signoff[ ]run" > /dev/null; do echo "signoff-tile: another sign-off runs, waiting"; sleep 60; done
	signoff run signoff/dcp_tile.toml --out $(BUILD)/signoff/dcp_tile -j 4 $(SIGNOFF_ARGS)

signoff:
	@passed=""; failed=""; \
	for step in setup slice-views signoff-slice tile-route tile-eco tile-eco-keys signoff-tile $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed="$$passed $$step"; else failed="$$failed $$step"; fi; \
	done; \
	python3 scripts/signoff_summary.py --passed "$$passed" --failed "$$failed" \
	  --report dcp_slice=$(BUILD)/signoff/dcp_slice/report.json --report dcp_tile=$(BUILD)/signoff/dcp_tile/report.json

# The tile's picture in the README, at 0.5 um a pixel
.PHONY: doc-pictures
doc-pictures: tile-eco-keys
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(ROOT)/$(PLATFORM_COPY) PICTURE_RESOLUTION=0.5 \
	  PICTURE_LEFS="$(ROOT)/$(SLICE_VIEWS)/dcp_slice.lef" DEF_FILE=$(ROOT)/$(TILE_FINAL_RESULTS)/6_final.def \
	  IMAGE_FILE=$(ROOT)/doc/images/tile_routed.png openroad -no_splash -gui -exit flow/scripts/doc_picture.tcl
