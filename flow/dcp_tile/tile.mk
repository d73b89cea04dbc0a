# Tile targets

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_BUILD := $(TILE_ROOT)/build/dcp_tile
TILE_FLOW_BUILD := $(TILE_ROOT)/build/tile_flow
TILE_CONFIG := $(TILE_ROOT)/flow/dcp_tile/config.mk
TILE_THREADS ?= 4
TOOLS_DIR ?= $(TILE_ROOT)/tools
include $(TOOLS_DIR)/tile_flow.mk

TILE_PLATFORM := $(TILE_ROOT)/build/platform/asap7
TILE_CONSTRAINTS := $(wildcard $(TILE_ROOT)/constraints/dcp_tile_*.sdc)
TILE_HOOKS := $(wildcard $(TILE_ROOT)/flow/scripts/tile_*.tcl)
TILE_COMMON := $(addprefix rtl/common/,dcp_hash_pkg.sv dcp_pkg.sv dcp_clock_gate.sv dcp_sync.sv)
TILE_SOURCES := $(TILE_COMMON) $(shell sed -e 's/[#].*//' $(TILE_ROOT)/rtl/tile/tile_sources.f 2>/dev/null)
TILE_ABSTRACT := $(TILE_BUILD)/abstract/dcp_slice.lef
TILE_ORFS_RESULTS := $(TILE_FLOW_BUILD)/results/asap7/dcp_tile/base
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(TILE_FLOW_BUILD) NUM_CORES=$(TILE_THREADS)

# Stamp a stage's inputs by content, so that it runs again only when they change
define tile_stamp
	@mkdir -p $(dir $@)
	@( sha256sum $(filter-out FORCE,$^); echo "$(1)" ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: tile-abstract tile-synth tile-place tile-grt early-tile FORCE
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

# Floorplan and placement
tile-place: $(TILE_BUILD)/placed.def
$(TILE_BUILD)/place.stamp: $(TILE_BUILD)/synth.v $(TILE_CONFIG) $(TILE_HOOKS) $(TILE_CONSTRAINTS) FORCE
	$(call tile_stamp,$(TILE_SPINE))
$(TILE_BUILD)/placed.def: $(TILE_BUILD)/place.stamp
	@echo "tile: floorplan and placement, logs in $(TILE_FLOW_BUILD)/logs"
	rm -rf $(TILE_FLOW_BUILD)/results $(TILE_FLOW_BUILD)/logs $(TILE_FLOW_BUILD)/reports $(TILE_FLOW_BUILD)/objects
	$(TILE_ORFS) place
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/scripts/tile_place_report.tcl RUN_LOG_NAME_STEM=3_place_report \
		TILE_BUILD=$(TILE_BUILD) TILE_FUNC_SDC=$(TILE_ROOT)/constraints/dcp_tile_func.sdc > /dev/null
	@grep "^tile_place_report" $(TILE_FLOW_BUILD)/logs/asap7/dcp_tile/base/3_place_report.log

# Clock tree and global route
tile-grt: $(TILE_BUILD)/grt.def
$(TILE_BUILD)/grt.stamp: $(TILE_BUILD)/placed.def FORCE
	$(call tile_stamp)
$(TILE_BUILD)/grt.def: $(TILE_BUILD)/grt.stamp
	@echo "tile: clock tree and global route"
	rm -f $(TILE_ORFS_RESULTS)/4_* $(TILE_ORFS_RESULTS)/5_*
	$(TILE_ORFS) TILE_BUILD=$(TILE_BUILD) grt
	@grep -h "^tile_spine_cut\|GRT-9010\|GRT-9011" $(TILE_FLOW_BUILD)/logs/asap7/dcp_tile/base/5_1_grt.log
	cd $(TILE_ROOT) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TILE_PLATFORM) TILE_BUILD=$(TILE_BUILD) \
		TILE_PICTURES=$(TILE_FLOW_BUILD) TILE_IMAGE=placed TILE_DEF=$(TILE_BUILD)/placed.def \
		openroad -no_splash -gui -exit $(TILE_ROOT)/flow/scripts/tile_pictures.tcl > $(TILE_FLOW_BUILD)/placed.log 2>&1
	@grep -h "^tile_pictures" $(TILE_FLOW_BUILD)/placed.log
	python3 $(TILE_ROOT)/flow/dcp_tile/congestion_map.py $(TILE_BUILD)/congestion.csv $(TILE_BUILD)/grt.def \
		$(TILE_FLOW_BUILD)/congestion.png

# Early sign-off on the synthesized netlist
early-tile: $(TILE_BUILD)/synth.v
	cd $(TILE_ROOT) && signoff run signoff/dcp_tile.toml --early $(TILE_BUILD)/synth.v
