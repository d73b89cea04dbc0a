# Engineering change on the routed tile of Release 1.3: KEYS counts the words of beats taken

# The change's RTL and testbench stand as a second patch, applied to a copy
# after the stall counters' patch. Release 1.3's tile, which it starts from,
# is rebuilt by tile-eco.
KEYS_ECO_BUILD := $(BUILD)/eco_keys
KEYS_ECO_SOURCE := $(KEYS_ECO_BUILD)/source
KEYS_ECO_DESIGN := $(KEYS_ECO_BUILD)/design.json
KEYS_ECO_PATCH_FILES := eco/link_stalls.patch eco/keys_taken.patch
KEYS_ECO_FRESH_NETLIST := $(ROOT)/$(KEYS_ECO_BUILD)/synth/dcp_tile.v
KEYS_ECO_PATCH := $(ROOT)/$(KEYS_ECO_BUILD)/patch/dcp_tile_keys_patch.v
KEYS_ECO_RESULTS := $(BUILD)/tile_flow/results/asap7/dcp_tile/eco_keys
KEYS_ECO_ORFS = $(TILE_ORFS) FLOW_VARIANT=eco_keys TILE_BUILD=$(TILE_BUILD)
KEYS_ECO_SCRIPTS := eco/tile_keys_patch.tcl eco/tile_eco_route.tcl flow/scripts/tile_skew_trim.tcl \
  $(TOOLS_DIR)/tile_estimates.tcl $(TILE_CONFIG) $(TILE_CONSTRAINTS)
KEYS_ECO_STAMPS := $(KEYS_ECO_BUILD)/stamps

# Release 1.3's routed DEF, as its sign-off run of 2026-12-25 (eco g) read it
TILE_RELEASE13_DEF_SHA256 := 3fa3866c1067a3348996e98f2256f11009c8fed54930ec90236eddb6f7632590

# The tile that sign-off, the project's checks and the hand-off read
TILE_FINAL_RESULTS := $(KEYS_ECO_RESULTS)
TILE_FINAL_ORFS = $(KEYS_ECO_ORFS)
TILE_FINAL_DESIGN := $(KEYS_ECO_DESIGN)

.PHONY: eco-keys-source eco-keys-synth eco-keys-patch-synth tile-eco-keys early-tile-eco-keys
eco-keys-source:
	@$(STAGE) eco_keys_source $(KEYS_ECO_STAMPS) "rtl tb design.json $(KEYS_ECO_PATCH_FILES) eco/source.sh" \
	  "$(KEYS_ECO_DESIGN)" eco/source.sh $(KEYS_ECO_SOURCE) $(KEYS_ECO_PATCH_FILES)

# Synthesis of the changed RTL afresh, against which the final netlist is proved
eco-keys-synth: eco-keys-source tile-abstract
	@$(STAGE) eco_keys_synth $(KEYS_ECO_STAMPS) \
	  "$(KEYS_ECO_SOURCE)/rtl $(TILE_SYNTH_SCRIPT) $(TILE_CONSTRAINTS) $(TILE_SYNTH_LIBS)" "$(KEYS_ECO_FRESH_NETLIST)" \
	  sh -c 'mkdir -p $(KEYS_ECO_BUILD)/synth && cd $(KEYS_ECO_SOURCE) && $(KEYS_ECO_FRESH_SYNTH) > $(ROOT)/$(KEYS_ECO_BUILD)/synth/synth.log 2>&1'

# Patch netlist of the word count
eco-keys-patch-synth: tile-abstract
	@$(STAGE) eco_keys_patch_synth $(KEYS_ECO_STAMPS) \
	  "eco/dcp_tile_keys_patch.sv eco/dcp_tile_keys_patch.sdc $(TILE_ECO_SYNTH_SCRIPT) $(TILE_SYNTH_LIBS)" "$(KEYS_ECO_PATCH)" \
	  sh -c 'mkdir -p $(KEYS_ECO_BUILD)/patch && $(KEYS_ECO_SYNTH) > $(ROOT)/$(KEYS_ECO_BUILD)/patch/synth.log 2>&1'

# Patch, route and finish the routed tile, one database a step
tile-eco-keys: tile-eco eco-keys-synth eco-keys-patch-synth
	@echo "$(TILE_RELEASE13_DEF_SHA256)  $(TILE_ECO_RESULTS)/6_final.def" | sha256sum --check --status \
	  && echo "tile-eco-keys: the start is Release 1.3's routed tile, DEF sha256 $(TILE_RELEASE13_DEF_SHA256)" \
	  || { echo "tile-eco-keys: FAIL, the rebuilt tile's DEF is not Release 1.3's"; exit 1; }
	@$(STAGE) tile_eco_keys_0_start $(KEYS_ECO_STAMPS) \
	  "$(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.sdc" \
	  "$(KEYS_ECO_RESULTS)/eco_0_start.odb $(KEYS_ECO_RESULTS)/eco_0_start.sdc" \
	  sh -c 'mkdir -p $(KEYS_ECO_RESULTS) && cp $(TILE_ECO_RESULTS)/6_final.odb $(KEYS_ECO_RESULTS)/eco_0_start.odb && \
	    cp $(TILE_ECO_RESULTS)/6_final.sdc $(KEYS_ECO_RESULTS)/eco_0_start.sdc'
	@$(STAGE) tile_eco_keys_1_patch $(KEYS_ECO_STAMPS) \
	  "$(KEYS_ECO_RESULTS)/eco_0_start.odb $(KEYS_ECO_PATCH) $(KEYS_ECO_SCRIPTS)" \
	  "$(KEYS_ECO_RESULTS)/eco_1_patch.odb $(KEYS_ECO_RESULTS)/eco_1_touched.txt $(KEYS_ECO_RESULTS)/eco_1_removed.txt" \
	  $(KEYS_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/eco/tile_keys_patch.tcl RUN_LOG_NAME_STEM=eco_1_patch \
	    ECO_PATCH_NETLIST=$(KEYS_ECO_PATCH)
	@$(STAGE) tile_eco_keys_2_route $(KEYS_ECO_STAMPS) \
	  "$(KEYS_ECO_RESULTS)/eco_1_patch.odb $(KEYS_ECO_RESULTS)/eco_1_touched.txt $(KEYS_ECO_SCRIPTS)" \
	  "$(addprefix $(KEYS_ECO_RESULTS)/6_final.,odb def v sdc)" \
	  $(KEYS_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/eco/tile_eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route \
	    ECO_SKEW_TRIM=$(ROOT)/flow/scripts/tile_skew_trim.tcl
	@grep -h "^tile_\(keys\|eco\)" $(TILE_FLOW_BUILD)/logs/asap7/dcp_tile/eco_keys/eco_*.log
	@$(STAGE) tile_eco_keys_gds $(KEYS_ECO_STAMPS) \
	  "$(KEYS_ECO_RESULTS)/6_final.def $(TILE_SETTINGS) $(TILE_SLICE_GDS)" "$(KEYS_ECO_RESULTS)/6_final.gds" \
	  $(KEYS_ECO_ORFS) do-gds
	@$(STAGE) tile_eco_keys_picture $(KEYS_ECO_STAMPS) \
	  "$(KEYS_ECO_RESULTS)/6_final.def flow/scripts/tile_pictures.tcl" "$(TILE_FLOW_BUILD)/eco_keys_routed.png" \
	  env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TILE_PLATFORM) TILE_SLICE_LEF=$(TILE_SLICE_LEF) \
	    TILE_PICTURES=$(TILE_FLOW_BUILD) TILE_IMAGE=eco_keys_routed TILE_DEF=$(ROOT)/$(KEYS_ECO_RESULTS)/6_final.def \
	    openroad -no_splash -gui -exit flow/scripts/tile_pictures.tcl

# Early sign-off of the changed RTL's synthesis
early-tile-eco-keys: eco-keys-synth
	signoff run signoff/dcp_tile.toml --early $(KEYS_ECO_FRESH_NETLIST)
