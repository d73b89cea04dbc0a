# Engineering change on the routed tile: link stall counters

include $(TOOLS_DIR)/eco_flow.mk

# The RTL and testbench change stands as a patch, applied to a copy. The
# frozen design's files stay as they are, so that the flow rebuilds the
# routed tile that the change starts from.
ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_PATCH_FILE := eco/link_stalls.patch
ECO_FRESH_NETLIST := $(ROOT)/$(ECO_BUILD)/synth/dcp_tile.v
TILE_ECO_PATCH := $(ROOT)/$(ECO_BUILD)/patch/dcp_tile_stall_patch.v
TILE_ECO_SOURCES := $(ROOT)/$(ECO_SOURCE)/rtl/tile/dcp_tile_stall_counter.sv $(ROOT)/eco/dcp_tile_stall_patch.sv
TILE_ECO_RESULTS := $(BUILD)/tile_flow/results/asap7/dcp_tile/eco
TILE_ECO_ORFS = $(TILE_ORFS) FLOW_VARIANT=eco TILE_BUILD=$(TILE_BUILD)
TILE_ECO_SCRIPTS := eco/tile_eco_patch.tcl eco/tile_eco_route.tcl flow/scripts/tile_skew_trim.tcl \
  $(TOOLS_DIR)/tile_estimates.tcl $(TILE_CONFIG) $(TILE_CONSTRAINTS)
ECO_STAMPS := $(ECO_BUILD)/stamps

.PHONY: eco-source eco-synth eco-patch-synth tile-eco
eco-source:
	@$(STAGE) eco_source $(ECO_STAMPS) "rtl tb design.json $(ECO_PATCH_FILE) eco/source.sh" "$(ECO_DESIGN)" \
	  eco/source.sh $(ECO_SOURCE) $(ECO_PATCH_FILE)

# Synthesis of the changed RTL afresh, against which the final netlist is proved
eco-synth: eco-source tile-abstract
	@$(STAGE) eco_synth $(ECO_STAMPS) \
	  "$(ECO_SOURCE)/rtl $(TILE_SYNTH_SCRIPT) $(TILE_CONSTRAINTS) $(TILE_SYNTH_LIBS)" "$(ECO_FRESH_NETLIST)" \
	  sh -c 'mkdir -p $(ECO_BUILD)/synth && cd $(ECO_SOURCE) && $(TILE_ECO_FRESH_SYNTH) > $(ROOT)/$(ECO_BUILD)/synth/synth.log 2>&1'

# Patch netlist, from the changed RTL's counter and the patch's own glue
eco-patch-synth: eco-source tile-abstract
	@$(STAGE) eco_patch_synth $(ECO_STAMPS) \
	  "$(TILE_ECO_SOURCES) eco/dcp_tile_stall_patch.sdc $(TILE_ECO_SYNTH_SCRIPT) $(TILE_SYNTH_LIBS)" "$(TILE_ECO_PATCH)" \
	  sh -c 'mkdir -p $(ECO_BUILD)/patch && $(TILE_ECO_SYNTH) > $(ROOT)/$(ECO_BUILD)/patch/synth.log 2>&1'

# Release 1.2's routed DEF, as its sign-off run of 2026-12-25 (tile run h) read it
TILE_START_DEF_SHA256 := bfb85495af71582320f1951894f097b91c04e539bcf0265349aad2520bb58cd2

# Patch, route and finish the routed tile, one database a step
tile-eco: tile-route eco-synth eco-patch-synth
	@echo "$(TILE_START_DEF_SHA256)  $(TILE_ORFS_RESULTS)/6_final.def" | sha256sum --check --status \
	  && echo "tile-eco: the start is Release 1.2's routed tile, DEF sha256 $(TILE_START_DEF_SHA256)" \
	  || { echo "tile-eco: FAIL, the rebuilt tile's DEF is not Release 1.2's"; exit 1; }
	@$(STAGE) tile_eco_0_start $(ECO_STAMPS) \
	  "$(TILE_ORFS_RESULTS)/6_final.odb $(TILE_ORFS_RESULTS)/6_final.sdc" \
	  "$(TILE_ECO_RESULTS)/eco_0_start.odb $(TILE_ECO_RESULTS)/eco_0_start.sdc" \
	  sh -c 'mkdir -p $(TILE_ECO_RESULTS) && cp $(TILE_ORFS_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/eco_0_start.odb && \
	    cp $(TILE_ORFS_RESULTS)/6_final.sdc $(TILE_ECO_RESULTS)/eco_0_start.sdc'
	@$(STAGE) tile_eco_1_patch $(ECO_STAMPS) \
	  "$(TILE_ECO_RESULTS)/eco_0_start.odb $(TILE_ECO_PATCH) $(ECO_FRESH_NETLIST) $(TILE_ECO_SCRIPTS)" \
	  "$(TILE_ECO_RESULTS)/eco_1_patch.odb $(TILE_ECO_RESULTS)/eco_1_touched.txt" \
	  $(TILE_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/eco/tile_eco_patch.tcl RUN_LOG_NAME_STEM=eco_1_patch \
	    ECO_PATCH_NETLIST=$(TILE_ECO_PATCH) ECO_SYNTH_NETLIST=$(ECO_FRESH_NETLIST)
	@$(STAGE) tile_eco_2_route $(ECO_STAMPS) \
	  "$(TILE_ECO_RESULTS)/eco_1_patch.odb $(TILE_ECO_RESULTS)/eco_1_touched.txt $(TILE_ECO_SCRIPTS)" \
	  "$(addprefix $(TILE_ECO_RESULTS)/6_final.,odb def v sdc)" \
	  $(TILE_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/eco/tile_eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route \
	    ECO_SKEW_TRIM=$(ROOT)/flow/scripts/tile_skew_trim.tcl
	@grep -h "^tile_eco" $(TILE_FLOW_BUILD)/logs/asap7/dcp_tile/eco/eco_*.log
	@$(STAGE) tile_eco_gds $(ECO_STAMPS) \
	  "$(TILE_ECO_RESULTS)/6_final.def $(TILE_SETTINGS) $(TILE_SLICE_GDS)" "$(TILE_ECO_RESULTS)/6_final.gds" \
	  $(TILE_ECO_ORFS) do-gds
	@$(STAGE) tile_eco_picture $(ECO_STAMPS) \
	  "$(TILE_ECO_RESULTS)/6_final.def flow/scripts/tile_pictures.tcl" "$(TILE_FLOW_BUILD)/eco_routed.png" \
	  env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TILE_PLATFORM) TILE_SLICE_LEF=$(TILE_SLICE_LEF) \
	    TILE_PICTURES=$(TILE_FLOW_BUILD) TILE_IMAGE=eco_routed TILE_DEF=$(ROOT)/$(TILE_ECO_RESULTS)/6_final.def \
	    openroad -no_splash -gui -exit flow/scripts/tile_pictures.tcl

# Early sign-off of the changed RTL's synthesis
.PHONY: early-tile-eco
early-tile-eco: eco-synth
	signoff run signoff/dcp_tile.toml --early $(ECO_FRESH_NETLIST)

# The picture of the patched cells in the documents
.PHONY: doc-eco-picture
doc-eco-picture: tile-eco
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TILE_PLATFORM) ECO_SLICE_LEF=$(TILE_SLICE_LEF) \
	  ECO_DEF=$(TILE_ECO_RESULTS)/6_final.def ECO_START_CELLS=$(TILE_ECO_RESULTS)/eco_0_cells.txt \
	  ECO_IMAGE=doc/images/tile_eco_cells.png openroad -no_splash -gui -exit eco/eco_picture.tcl

# The slice's layout and views, and the tile that the change starts from, as Release 1.2 built them
.PHONY: check-frozen-files check-frozen-files-selftest
ECO_FROZEN_LIST := eco/release12_frozen.sha256
check-frozen-files: slice-views tile-route
	python3 scripts/checks/frozen_files.py --list $(ECO_FROZEN_LIST)

# The check must fail on a changed checksum and on a cut GDS
ECO_FROZEN_SELFTEST := $(ECO_BUILD)/frozen_selftest
check-frozen-files-selftest:
	@rm -rf $(ECO_FROZEN_SELFTEST) && mkdir -p $(ECO_FROZEN_SELFTEST)/build
	@head -c 4000 $(SLICE_RESULTS)/6_final.gds > $(ECO_FROZEN_SELFTEST)/build/cut.gds
	@grep 6_final.def $(ECO_FROZEN_LIST) | head -1 | sed 's/^[0-9a-f]*/0000000000000000000000000000000000000000000000000000000000000000/' > $(ECO_FROZEN_SELFTEST)/changed.sha256
	@echo "$$(grep 6_final.gds $(ECO_FROZEN_LIST) | head -1 | cut -d' ' -f1) build/cut.gds" > $(ECO_FROZEN_SELFTEST)/cut.sha256
	@for case in changed cut; do \
	  root=$$([ $$case = cut ] && echo $(ECO_FROZEN_SELFTEST) || echo .); \
	  if python3 scripts/checks/frozen_files.py --list $(ECO_FROZEN_SELFTEST)/$$case.sha256 --root $$root \
	      > $(ECO_FROZEN_SELFTEST)/$$case.log 2>&1; then \
	    echo "check-frozen-files-selftest: FAIL, the $$case case passed"; exit 1; \
	  else \
	    echo "check-frozen-files-selftest: pass, the $$case case failed: $$(grep -m 1 'FAIL ' $(ECO_FROZEN_SELFTEST)/$$case.log)"; \
	  fi; \
	done
