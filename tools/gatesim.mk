# Gate-level and four-state simulation

.PHONY: sim-scan-slice sim-scan-tile sim-xcheck gatesim-selftest

GATESIM := $(BUILD)/gatesim
GATESIM_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_CELLS := $(GATESIM)/cells.v
GATESIM_MODELS := models/ICGx1_ASAP7_75t_L.sv models/ICGx8DC_ASAP7_75t_L.sv models/fakeram7_128x64.sv models/fakeregfile_128x64.sv
GATESIM_SLICE_NETLIST ?= $(BUILD)/dcp_slice/results/asap7/dcp_slice/base/6_final.v
GATESIM_TILE_NETLIST ?= $(TILE_FINAL_RESULTS)/6_final.v
comma := ,
GATESIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_FINAL_DESIGN)"))["files"]))')
GATESIM_FROZEN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Four states from X, no random start, at most three threads, five minutes a run
POPPY_SIM := timeout 300 poppy sim --timescale 1ns/1ps --seed 1 --threads 3 --build-threads 3

# The kit's cell models under every threshold-voltage name, the clock gate's from models/
$(GATESIM_CELLS): scripts/gatesim/cell_models.py tools/gatesim.mk
	@mkdir -p $(dir $@)
	python3 scripts/gatesim/cell_models.py --kit $(GATESIM_KIT) --out $@ --skip ICGx1_ASAP7_75t_L ICGx8DC_ASAP7_75t_L

# Trace: $(1) output folder, $(2) netlists as NAME=FILE, blocks first, $(3) top
gatesim_trace = mkdir -p $(1) && python3 scripts/gatesim/trace_chains.py $(addprefix --netlist ,$(2)) \
  --cells $(GATESIM_CELLS) $(GATESIM_MODELS) --top $(3) --json $(1)/chains.json --include $(1)/chains.svh

# Shift: $(1) folder of chains.svh, $(2) bench, $(3) netlists, $(4) log
gatesim_shift = $(POPPY_SIM) -nospecify +incdir+$(1) --top $(2) tb/gate/scan_shift_check.sv tb/gate/$(2).sv \
  $(GATESIM_CELLS) $(GATESIM_MODELS) $(3) > $(4) 2>&1

# Four-state runs: $(1) log, $(2) plusargs
gatesim_xcheck_rtl = $(POPPY_SIM) --top tile_xcheck_tb $(GATESIM_MODELS) $(GATESIM_RTL) tb/gate/tile_xcheck_tb.sv \
  $(2) > $(1) 2>&1
gatesim_xcheck_slice = $(POPPY_SIM) -nospecify --top slice_xcheck_tb $(GATESIM_CELLS) $(GATESIM_MODELS) \
  $(GATESIM_SLICE_NETLIST) tb/gate/slice_xcheck_tb.sv $(2) > $(1) 2>&1

# Show the bench's report and pass only on its closing line: $(1) log, $(2) closing line, $(3) step
gatesim_verdict = status=$$?; grep -E "^(scan shift|xcheck): " $(1) | grep -v -E "cycle [0-9]+ of|, [0-9]+ (code beats|responses)$$"; \
  if [ $$status -ne 0 ] || ! grep -q -E "$(2)" $(1); then \
    echo "$(3): FAIL (exit $$status), see $(1)"; grep -m 5 -E "ERROR|error:" $(1); exit 1; fi; \
  echo "$(3): pass in $$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }") s"

sim-scan-slice: $(GATESIM_CELLS)
	@echo "sim-scan-slice: chains of $(GATESIM_SLICE_NETLIST)"
	@$(call gatesim_trace,$(GATESIM)/slice,dcp_slice=$(GATESIM_SLICE_NETLIST),dcp_slice)
	@start=$$EPOCHREALTIME; $(call gatesim_shift,$(GATESIM)/slice,slice_scan_tb,$(GATESIM_SLICE_NETLIST),$(GATESIM)/slice/shift.log); \
	  $(call gatesim_verdict,$(GATESIM)/slice/shift.log,^scan shift: [0-9]+ passed$(comma) 0 failed$$,sim-scan-slice)

# The tile's chains run through the slice instances, whose netlist is the slice's own
sim-scan-tile: $(GATESIM_CELLS)
	@test -f $(GATESIM_TILE_NETLIST) || { echo "sim-scan-tile: FAIL, no netlist $(GATESIM_TILE_NETLIST)" \
	  "(GATESIM_TILE_NETLIST=$(BUILD)/dcp_tile/placed.v checks the placed tile)"; exit 1; }
	@echo "sim-scan-tile: chains of $(GATESIM_TILE_NETLIST) with $(GATESIM_SLICE_NETLIST)"
	@$(call gatesim_trace,$(GATESIM)/tile,dcp_slice=$(GATESIM_SLICE_NETLIST) dcp_tile=$(GATESIM_TILE_NETLIST),dcp_tile)
	@start=$$EPOCHREALTIME; $(call gatesim_shift,$(GATESIM)/tile,tile_scan_tb,$(GATESIM_SLICE_NETLIST) $(GATESIM_TILE_NETLIST),$(GATESIM)/tile/shift.log); \
	  $(call gatesim_verdict,$(GATESIM)/tile/shift.log,^scan shift: [0-9]+ passed$(comma) 0 failed$$,sim-scan-tile)

sim-xcheck: $(GATESIM_CELLS) eco-keys-source
	@mkdir -p $(GATESIM)/xcheck
	@echo "sim-xcheck: RTL of dcp_tile"
	@start=$$EPOCHREALTIME; $(call gatesim_xcheck_rtl,$(GATESIM)/xcheck/tile.log,); \
	  $(call gatesim_verdict,$(GATESIM)/xcheck/tile.log,^xcheck: [0-9]+ passed$(comma) 0 failed$$,sim-xcheck tile RTL)
	@echo "sim-xcheck: netlist $(GATESIM_SLICE_NETLIST)"
	@start=$$EPOCHREALTIME; $(call gatesim_xcheck_slice,$(GATESIM)/xcheck/slice.log,); \
	  $(call gatesim_verdict,$(GATESIM)/xcheck/slice.log,^xcheck: [0-9]+ passed$(comma) 0 failed$$,sim-xcheck slice netlist)

# Every case must fail, and say why
GATESIM_SELFTEST := $(GATESIM)/selftest
GATESIM_SELFTEST_TILE ?= $(firstword $(wildcard $(GATESIM_TILE_NETLIST)) $(BUILD)/dcp_tile/placed.v)
GATESIM_RESULTS := $(GATESIM_SELFTEST)/results.txt
GATESIM_CASES := 13
gatesim_case = python3 scripts/gatesim/expect_fail.py --results $(GATESIM_RESULTS) --name $(1) --expect "$(2)" \
  --log $(GATESIM_SELFTEST)/$(1).log --command "$(3)"
gatesim_break = python3 scripts/gatesim/break_netlist.py --chains $(GATESIM_SELFTEST)/$(1)/chains.json --netlist $(2) \
  --out $(GATESIM_SELFTEST)/$(3).v --fault $(3)

gatesim-selftest: $(GATESIM_CELLS) eco-keys-source
	@rm -rf $(GATESIM_SELFTEST) && mkdir -p $(GATESIM_SELFTEST)
	@echo "gatesim-selftest: traces of the good netlists"
	@$(call gatesim_trace,$(GATESIM_SELFTEST)/slice,dcp_slice=$(GATESIM_SLICE_NETLIST),dcp_slice) \
	  > $(GATESIM_SELFTEST)/slice.log
	@$(call gatesim_trace,$(GATESIM_SELFTEST)/tile,dcp_slice=$(GATESIM_SLICE_NETLIST) dcp_tile=$(GATESIM_SELFTEST_TILE),dcp_tile) \
	  > $(GATESIM_SELFTEST)/tile.log
	@echo "gatesim-selftest: faults"
	@$(call gatesim_break,slice,$(GATESIM_SLICE_NETLIST),cut) --chain 1
	@$(call gatesim_break,slice,$(GATESIM_SLICE_NETLIST),skip) --chain 2
	@$(call gatesim_break,slice,$(GATESIM_SLICE_NETLIST),gate)
	@$(call gatesim_break,tile,$(GATESIM_SELFTEST_TILE),swap)
	@$(call gatesim_case,trace-cut,chain 1: reaches constant,$(call gatesim_trace,$(GATESIM_SELFTEST)/cut,dcp_slice=$(GATESIM_SELFTEST)/cut.v,dcp_slice))
	@$(call gatesim_case,trace-skip,1 flops on no chain,$(call gatesim_trace,$(GATESIM_SELFTEST)/skip,dcp_slice=$(GATESIM_SELFTEST)/skip.v,dcp_slice))
	@$(call gatesim_case,trace-gate,u_icg SE: reaches constant,$(call gatesim_trace,$(GATESIM_SELFTEST)/gate,dcp_slice=$(GATESIM_SELFTEST)/gate.v,dcp_slice))
	@$(call gatesim_case,trace-swap,chain 1: scan_out\[1\] is fed from scan_in\[0\],$(call gatesim_trace,$(GATESIM_SELFTEST)/swap,dcp_slice=$(GATESIM_SLICE_NETLIST) dcp_tile=$(GATESIM_SELFTEST)/swap.v,dcp_tile))
	@$(call gatesim_case,shift-stale,^scan shift: chain 2.*FAIL,$(call gatesim_shift,$(GATESIM_SELFTEST)/slice,slice_scan_tb,$(GATESIM_SELFTEST)/skip.v,/dev/stdout))
	@$(call gatesim_case,shift-gate,^scan shift: [0-9]+ passed$(comma) [1-9][0-9]* failed,$(call gatesim_shift,$(GATESIM_SELFTEST)/slice,slice_scan_tb,$(GATESIM_SELFTEST)/gate.v,/dev/stdout))
	@for output in key_ready code_valid pt_out_valid ahb_hreadyout ahb_hresp; do \
	  $(call gatesim_case,xcheck-$$output,^xcheck: $$output$(comma) .*FAIL,$(call gatesim_xcheck_rtl,/dev/stdout,+inject=$$output)); done
	@$(call gatesim_case,xcheck-short-reset,^xcheck: code_valid$(comma) .*FAIL,$(call gatesim_xcheck_rtl,/dev/stdout,+core_reset_cycles=2))
	@$(call gatesim_case,xcheck-slice,^xcheck: rsp_valid$(comma) .*FAIL,$(call gatesim_xcheck_slice,/dev/stdout,+inject))
	@python3 scripts/gatesim/expect_fail.py --results $(GATESIM_RESULTS) --summary --cases $(GATESIM_CASES)
