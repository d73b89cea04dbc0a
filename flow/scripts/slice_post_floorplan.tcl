# Slice floorplan additions

source $::env(FLOW_SCRIPTS)/macro_ties.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
