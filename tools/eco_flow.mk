# Engineering change tool bindings

# Synthesis of the engineering change: the changed RTL afresh, from its
# patched copy, and the patch alone, both with the tile's libraries and cell choices
TILE_ECO_FRESH_SYNTH = TILE_NETLIST=$(ECO_FRESH_NETLIST) TILE_STAGES=$(ROOT)/$(ECO_BUILD)/synth/stages \
	TILE_THREADS=$(TILE_THREADS) TILE_LIBERTY="$(TILE_SYNTH_LIBS)" TILE_DONT_USE="$(TILE_SYNTH_DONT_USE)" \
	TILE_COMMON="$(TILE_COMMON)" TILE_LIST=rtl/tile/tile_sources.f TILE_SDC=$(TILE_ROOT)/constraints/dcp_tile_flow.sdc \
	$(SYNTH_TOOL) $(TILE_ROOT)/$(TILE_SYNTH_SCRIPT)
TILE_ECO_SYNTH_SCRIPT = $(TOOLS_DIR)/eco_synth.tcl
TILE_ECO_SYNTH = ECO_NETLIST=$(TILE_ECO_PATCH) ECO_THREADS=$(TILE_THREADS) ECO_LIBERTY="$(filter-out %dcp_slice_slow.lib,$(TILE_SYNTH_LIBS))" \
	ECO_DONT_USE="$(TILE_SYNTH_DONT_USE)" ECO_TOP=dcp_tile_stall_patch ECO_SOURCES="$(TILE_ECO_SOURCES)" \
	ECO_SDC=$(ROOT)/eco/dcp_tile_stall_patch.sdc $(SYNTH_TOOL) $(ROOT)/$(TILE_ECO_SYNTH_SCRIPT)

# Synthesis of the word count change: the changed RTL afresh, and its patch alone
KEYS_ECO_FRESH_SYNTH = TILE_NETLIST=$(KEYS_ECO_FRESH_NETLIST) TILE_STAGES=$(ROOT)/$(KEYS_ECO_BUILD)/synth/stages \
	TILE_THREADS=$(TILE_THREADS) TILE_LIBERTY="$(TILE_SYNTH_LIBS)" TILE_DONT_USE="$(TILE_SYNTH_DONT_USE)" \
	TILE_COMMON="$(TILE_COMMON)" TILE_LIST=rtl/tile/tile_sources.f TILE_SDC=$(TILE_ROOT)/constraints/dcp_tile_flow.sdc \
	$(SYNTH_TOOL) $(TILE_ROOT)/$(TILE_SYNTH_SCRIPT)
KEYS_ECO_SYNTH = ECO_NETLIST=$(KEYS_ECO_PATCH) ECO_THREADS=$(TILE_THREADS) \
	ECO_LIBERTY="$(filter-out %dcp_slice_slow.lib,$(TILE_SYNTH_LIBS))" ECO_DONT_USE="$(TILE_SYNTH_DONT_USE)" \
	ECO_TOP=dcp_tile_keys_patch ECO_SOURCES="$(ROOT)/eco/dcp_tile_keys_patch.sv" \
	ECO_SDC=$(ROOT)/eco/dcp_tile_keys_patch.sdc $(SYNTH_TOOL) $(ROOT)/$(TILE_ECO_SYNTH_SCRIPT)
