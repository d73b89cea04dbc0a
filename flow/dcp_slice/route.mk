# dcp_slice flow settings from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/slice_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/slice_post_cts.tcl
export SLICE_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair, in ps. The memories' 50 ps input hold is in their Liberty, so
# the margin covers the flow's estimate against sign-off extraction (2 ps) and
# the slice's hold inside the tile, which flat timing reads 4 to 6 ps worse.
export HOLD_SLACK_MARGIN = 20

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_marker_eco.tcl
