# Tile targets

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_BUILD := $(TILE_ROOT)/build/dcp_tile
TILE_FLOW_BUILD := $(TILE_ROOT)/build/tile_flow
TILE_CONFIG := $(TILE_ROOT)/flow/dcp_tile/config.mk
TILE_THREADS ?= 8
TOOLS_DIR ?= $(TILE_ROOT)/tools
include $(TOOLS_DIR)/tile_flow.mk

TILE_PLATFORM := $(TILE_ROOT)/build/platform/asap7
TILE_CONSTRAINTS := $(wildcard $(TILE_ROOT)/constraints/dcp_tile_*.sdc)
# The layout's own scripts: the views and the pictures only read the layout.
TILE_HOOKS := $(filter-out %/tile_abstract.tcl %/tile_pictures.tcl, \
  $(wildcard $(TILE_ROOT)/flow/scripts/tile_*.tcl $(TOOLS_DIR)/tile_*.tcl))
TILE_COMMON := $(addprefix rtl/common/,dcp_hash_pkg.sv dcp_pkg.sv dcp_clock_gate.sv dcp_sync.sv)
TILE_SOURCES := $(TILE_COMMON) $(shell sed -e 's/[#].*//' $(TILE_ROOT)/rtl/tile/tile_sources.f 2>/dev/null)
TILE_ABSTRACT := $(TILE_BUILD)/abstract/dcp_slice.lef
TILE_ORFS_RESULTS := $(TILE_FLOW_BUILD)/results/asap7/dcp_tile/base
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(TILE_FLOW_BUILD) NUM_CORES=$(TILE_THREADS) CTS_ARGS="$(TILE_CTS_ARGS)"
TILE_SLICE_LEF := $(TILE_ROOT)/build/dcp_slice/views/dcp_slice.lef
TILE_SLICE_GDS := $(TILE_ROOT)/build/dcp_slice/results/asap7/dcp_slice/base/6_final.gds

# Stamp a stage's inputs by content, so that it runs again only when they change
define tile_stamp
	@mkdir -p $(dir $@)
	@( sha256sum $(filter-out FORCE,$^); echo "$(1)" ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: tile-abstract tile-synth tile-place tile-grt tile-route tile-views early-tile FORCE
FORCE:

# Slice abstract
tile-abstract: $(TILE_ABSTRACT)
$(TILE_BUILD)/abstract.stamp: $(TILE_ROOT)/flow/dcp_tile/slice_abstract.tcl FORCE
	$(call tile_stamp)
$(TILE_ABSTRACT): $(TILE_BUILD)/abstract.stamp
	tclsh $(TILE_ROOT)/flow/dcp_tile/slice_abstract.tcl $(dir $@)

# Synthesis
tile-synth: $(TILE_BUILD)/synth.v
$(TILE_BUILD)/synth.stamp: $(addprefix $(TILE_ROOT)/,$(TILE_SOURCES)) $(TILE_ROOT)/rtl/tile/tile_sources.f \
		$(TILE_CONSTRAINTS) $(TILE_ABSTRACT) $(TILE_SYNTH_SCRIPT) FORCE
	$(call tile_stamp,$(TILE_SYNTH_SETTINGS))
$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.stamp
	@echo "tile: synthesis of dcp_tile"
	cd $(TILE_ROOT) && $(TILE_SYNTH) > $(TILE_BUILD)/synth.log 2>&1 || (tail -20 $(TILE_BUILD)/synth.log; exit 1)
	@grep -E "FLOW-04[0-2]" $(TILE_BUILD)/synth.log || true

# Floorplan and placement, on the routed slice's views
TILE_SLICE_VIEW_FILES := $(addprefix $(TILE_ROOT)/build/dcp_slice/views/,dcp_slice.lef dcp_slice_ss.lib dcp_slice_ff.lib dcp_slice_ss.insertion)
tile-place: $(TILE_BUILD)/placed.def
$(TILE_SLICE_VIEW_FILES): slice-views
$(TILE_BUILD)/place.stamp: $(TILE_BUILD)/synth.v $(TILE_CONFIG) $(TILE_HOOKS) $(TILE_CONSTRAINTS) $(TILE_SLICE_VIEW_FILES) FORCE
	$(call tile_stamp,$(TILE_SPINE))
$(TILE_BUILD)/placed.def: $(TILE_BUILD)/place.stamp
	@echo "tile: floorplan and placement, logs in $(TILE_FLOW_BUILD)/logs"
	rm -rf $(TILE_FLOW_BUILD)/results $(TILE_FLOW_BUILD)/logs $(TILE_FLOW_BUILD)/reports $(TILE_FLOW_BUILD)/objects
	$(TILE_ORFS) place
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/scripts/tile_place_report.tcl RUN_LOG_NAME_STEM=3_place_report \
		TILE_BUILD=$(TILE_BUILD) TILE_FUNC_SDC=$(TILE_ROOT)/constraints/dcp_tile_func.sdc > /dev/null
	@grep "^tile_place_report" $(TILE_FLOW_BUILD)/logs/asap7/dcp_tile/base/3_place_report.log

# Clock tree and global route, with the congestion map
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_SETTINGS := $(TILE_CONFIG) $(TILE_HOOKS) $(TILE_CONSTRAINTS) $(TOOLS_DIR)/tile_flow.mk
TILE_LOGS := $(TILE_FLOW_BUILD)/logs/asap7/dcp_tile/base
tile-grt: tile-place
	@$(STAGE) tile_4_cts $(TILE_STAMPS) \
	  "$(TILE_ORFS_RESULTS)/3_place.odb $(TILE_ORFS_RESULTS)/3_place.sdc $(TILE_SETTINGS)" \
	  "$(TILE_ORFS_RESULTS)/4_cts.odb $(TILE_ORFS_RESULTS)/4_cts.sdc" \
	  $(TILE_ORFS) TILE_BUILD=$(TILE_BUILD) do-4_1_cts do-4_cts
	@$(STAGE) tile_5_1_grt $(TILE_STAMPS) \
	  "$(TILE_ORFS_RESULTS)/4_cts.odb $(TILE_ORFS_RESULTS)/4_cts.sdc $(TILE_SETTINGS)" \
	  "$(TILE_ORFS_RESULTS)/5_1_grt.odb $(TILE_ORFS_RESULTS)/5_1_grt.sdc" \
	  $(TILE_ORFS) TILE_BUILD=$(TILE_BUILD) do-5_1_grt
	@grep -h "^tile_spine_cut\|GRT-9010\|GRT-9011" $(TILE_LOGS)/5_1_grt.log || true
	@$(STAGE) tile_congestion $(TILE_STAMPS) \
	  "$(TILE_ORFS_RESULTS)/5_1_grt.odb $(TILE_ROOT)/flow/dcp_tile/congestion_map.py" \
	  "$(TILE_FLOW_BUILD)/congestion.png" \
	  python3 $(TILE_ROOT)/flow/dcp_tile/congestion_map.py $(TILE_BUILD)/congestion.csv $(TILE_BUILD)/grt.def \
	    $(TILE_FLOW_BUILD)/congestion.png

# Detailed route, fill, reports and GDS with the slices merged
tile-route: tile-grt
	@$(STAGE) tile_5_2_route $(TILE_STAMPS) \
	  "$(TILE_ORFS_RESULTS)/5_1_grt.odb $(TILE_ORFS_RESULTS)/5_1_grt.sdc $(TILE_SETTINGS) flow/scripts/route_marker_eco.tcl" \
	  "$(TILE_ORFS_RESULTS)/5_2_route.odb" \
	  $(TILE_ORFS) TILE_BUILD=$(TILE_BUILD) do-5_2_route
	@$(STAGE) tile_5_3_fillcell $(TILE_STAMPS) \
	  "$(TILE_ORFS_RESULTS)/5_2_route.odb $(TILE_SETTINGS)" \
	  "$(TILE_ORFS_RESULTS)/5_route.odb $(TILE_ORFS_RESULTS)/5_route.sdc" \
	  $(TILE_ORFS) TILE_BUILD=$(TILE_BUILD) do-5_3_fillcell do-5_route do-5_route.sdc
	@$(STAGE) tile_6_final $(TILE_STAMPS) \
	  "$(TILE_ORFS_RESULTS)/5_route.odb $(TILE_ORFS_RESULTS)/5_route.sdc $(TILE_SETTINGS)" \
	  "$(TILE_ORFS_RESULTS)/6_final.odb $(TILE_ORFS_RESULTS)/6_final.def $(TILE_ORFS_RESULTS)/6_final.v \
	   $(TILE_ORFS_RESULTS)/6_final.sdc" \
	  $(TILE_ORFS) TILE_BUILD=$(TILE_BUILD) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@$(STAGE) tile_6_gds $(TILE_STAMPS) \
	  "$(TILE_ORFS_RESULTS)/6_final.def $(TILE_SETTINGS) $(TILE_SLICE_GDS)" "$(TILE_ORFS_RESULTS)/6_final.gds" \
	  $(TILE_ORFS) TILE_BUILD=$(TILE_BUILD) do-gds
	@$(STAGE) tile_6_picture $(TILE_STAMPS) \
	  "$(TILE_ORFS_RESULTS)/6_final.def $(TILE_ROOT)/flow/scripts/tile_pictures.tcl" "$(TILE_FLOW_BUILD)/routed.png" \
	  env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TILE_PLATFORM) TILE_SLICE_LEF=$(TILE_SLICE_LEF) \
	    TILE_PICTURES=$(TILE_FLOW_BUILD) TILE_IMAGE=routed TILE_DEF=$(TILE_ORFS_RESULTS)/6_final.def \
	    openroad -no_splash -gui -exit $(TILE_ROOT)/flow/scripts/tile_pictures.tcl

# Hand-off views: LEF, netlist, and a Liberty view and SPEF for each corner, each corner in a session of its own
TILE_VIEWS := $(TILE_BUILD)/views
tile-views: tile-route
	@for corner in ss tt ff; do \
	  $(STAGE) tile_views_$$corner $(TILE_STAMPS) \
	    "$(TILE_ORFS_RESULTS)/6_final.odb $(TILE_ROOT)/flow/scripts/tile_abstract.tcl $(TILE_CONSTRAINTS) $(TILE_SLICE_VIEW_FILES) $(TOOLS_DIR)/handoff.mk" \
	    "$(TILE_VIEWS)/dcp_tile_$$corner.lib" \
	    $(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/scripts/tile_abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	      TILE_VIEW_CORNER=$$corner TILE_VIEWS=$(TILE_VIEWS) TILE_FUNC_SDC=$(TILE_ROOT)/constraints/dcp_tile_func.sdc \
	      TILE_VIEW_TIMER_SETUP="$(TILE_VIEW_TIMER_SETUP)" \
	    || exit 1; \
	done
	test -s $(TILE_VIEWS)/dcp_tile.lef

# Early sign-off on the synthesized netlist
early-tile: $(TILE_BUILD)/synth.v
	cd $(TILE_ROOT) && signoff run signoff/dcp_tile.toml --early $(TILE_BUILD)/synth.v
