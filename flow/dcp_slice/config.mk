# dcp_slice flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# Design
export DESIGN_NAME = dcp_slice
export DESIGN_NICKNAME = dcp_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# The platform sets this list after the design, hence the override. Flops
# without a scan twin and the RVT cells stay out, and the scan flops are free
# for sizing once they are swapped in.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R \
  DFFHQx4_* DFFLQx4_* DFFLQNx* DFFASRHQNx1_* DHLx* DLLx*

# Synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/dcp_slice/synth/dcp_slice.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dcp_slice_flow.sdc

# Memories
MEMORIES = fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners: the memories have one view for both, and the RVT buffer library is
# read only for the ports' driving cell.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# Floorplan: 52% utilization of the synthesized cells and macros (5,696 um2
# of their outlines) with the die 19 um wider than tall, for a 2:1 tile. The
# core is 354 rows (95.58 um) by 2,120 sites (114.48 um), and the die, 1.08 um
# larger on each side, is a multiple of 0.432 um wide to sit on the tile's grid.
export DIE_AREA = 0 0 116.64 97.74
export CORE_AREA = 1.08 1.08 115.56 96.66
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/slice_tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/slice_post_floorplan.tcl
export SKIP_REPAIR_TIE_FANOUT = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_pins.tcl
export IO_PLACER_V = M5
export IO_PLACER_H = M4
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
