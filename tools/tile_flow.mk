# Tile tool bindings

ifndef SYNTH_TOOL
include $(TOOLS_DIR)/tools.mk
endif

# Synthesis of the tile, with the slice as a hardened cell read last
TILE_SYNTH_LIBS = $(sort $(filter-out %FAKE.lib,$(wildcard $(TILE_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib* $(TILE_PLATFORM)/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*))) \
	$(TILE_BUILD)/abstract/dcp_slice_slow.lib
# Full adders stay out, as the hash trees at the key port were slower on them than on XOR2 cells.
TILE_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx*DC* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* FAx1_*
TILE_SYNTH_SCRIPT = $(TOOLS_DIR)/tile_synth.tcl
TILE_SYNTH_SETTINGS = $(TILE_SYNTH_LIBS) $(TILE_SYNTH_DONT_USE)
TILE_SYNTH = TILE_NETLIST=$(TILE_BUILD)/synth.v TILE_STAGES=$(TILE_BUILD)/synth_stages \
	TILE_THREADS=$(TILE_THREADS) TILE_LIBERTY="$(TILE_SYNTH_LIBS)" TILE_DONT_USE="$(TILE_SYNTH_DONT_USE)" \
	TILE_COMMON="$(TILE_COMMON)" TILE_LIST=rtl/tile/tile_sources.f TILE_SDC=constraints/dcp_tile_flow.sdc \
	$(SYNTH_TOOL) $(TILE_SYNTH_SCRIPT)
