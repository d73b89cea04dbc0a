# Tool bindings

# Place and route
export OPENROAD_EXE := $(shell command -v laypnr || echo laypnr-not-on-path)

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_COMMAND = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# Equivalence
EQUIV_TOOL := eqcheck
EQUIV_COMMAND = $(EQUIV_TOOL) --config

# Job file of the equivalence check, from the reference and the last netlist
EQUIV_JOB = $(TOOLS_DIR)/equiv_job.sh
