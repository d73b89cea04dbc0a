# Resets from a random start state

.PHONY: sim-reset-random sim-reset-random-selftest

RESETSIM ?= $(BUILD)/tests_extra/resetsim
RESETSIM_SEEDS ?= 1 2 3 4
RESETSIM_ORDERS ?= both core fabric
RESETSIM_LEVELS ?= rtl netlist
RESETSIM_JOBS ?= 2
RESETSIM_BENCH := tb/dcp_reference_pkg.sv tb/gate/tile_reset_tb.sv
RESETSIM_CELLS := $(RESETSIM)/cells.v
RESETSIM_RUNS = $(foreach level,$(RESETSIM_LEVELS),$(foreach order,$(RESETSIM_ORDERS), \
  $(foreach seed,$(RESETSIM_SEEDS),resetsim-$(level)-$(order)-$(seed))))

# Two threads a run and two runs at once. A netlist run takes about four minutes and 4 GB.
RESETSIM_POPPY := timeout 600 poppy sim --timescale 1ns/1ps --threads 2 --build-threads 2

# The cell models in this folder, so that the run never rewrites the four-state benches' copy
$(RESETSIM_CELLS): scripts/gatesim/cell_models.py tools/resetsim.mk
	@mkdir -p $(dir $@)
	python3 scripts/gatesim/cell_models.py --kit $(GATESIM_KIT) --out $@ --skip ICGx1_ASAP7_75t_L ICGx8DC_ASAP7_75t_L

# Sources: $(1) rtl or netlist, $(2) folder of the RTL copy (empty for the checkout)
# The changed RTL is the patched copy's, and a planted copy is of the frozen RTL.
resetsim_sources = $(if $(filter netlist,$(1)),-nospecify $(RESETSIM_CELLS) $(GATESIM_MODELS) \
  $(GATESIM_SLICE_NETLIST) $(GATESIM_TILE_NETLIST),$(addprefix $(2),$(GATESIM_MODELS) $(if $(2),$(GATESIM_FROZEN_RTL),$(GATESIM_RTL)))) \
  $(RESETSIM_BENCH)

# One run from the seed's random start: $(1) level, $(2) reset order, $(3) seed, $(4) log, $(5) RTL copy
resetsim_run = $(RESETSIM_POPPY) --seed $(3) --two-state=random:$(3) --two-state-module dcp_tile \
  --top tile_reset_tb $(call resetsim_sources,$(1),$(5)) +order=$(2) +seed=$(3) > $(4) 2>&1

# A run passes on exit 0 with its closing line. The verdict file is read by the summary.
resetsim-%: $(RESETSIM_CELLS)
	@mkdir -p $(RESETSIM)/runs
	@start=$$EPOCHREALTIME; \
	  $(call resetsim_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)),$(RESETSIM)/runs/$*.log,); \
	  status=$$?; seconds=$$(awk "BEGIN { printf \"%.0f\", $$EPOCHREALTIME - $$start }"); \
	  closing=$$(grep -E "^reset: order .*: [0-9]+ passed, [0-9]+ failed$$" $(RESETSIM)/runs/$*.log | tail -1); \
	  if [ $$status -eq 0 ] && echo "$$closing" | grep -q ", 0 failed$$"; then \
	    echo pass > $(RESETSIM)/runs/$*.verdict; echo "sim-reset-random: $*: pass in $$seconds s ($${closing#reset: })"; \
	  else \
	    echo fail > $(RESETSIM)/runs/$*.verdict; \
	    echo "sim-reset-random: $*: FAIL (exit $$status) in $$seconds s, see $(RESETSIM)/runs/$*.log"; \
	    grep -m 8 -E "^reset: FAIL|BENCH FAIL|ERROR|error:" $(RESETSIM)/runs/$*.log; exit 1; fi

# Every run goes on when one fails, and a run with no verdict counts as failed
sim-reset-random: $(RESETSIM_CELLS) eco-keys-source
	@rm -rf $(RESETSIM)/runs && mkdir -p $(RESETSIM)/runs
	@echo "sim-reset-random: $(words $(RESETSIM_RUNS)) runs ($(RESETSIM_LEVELS); orders $(RESETSIM_ORDERS);" \
	  "seeds $(RESETSIM_SEEDS)), $(RESETSIM_JOBS) at a time"
	@start=$$EPOCHREALTIME; \
	  $(MAKE) --no-print-directory -k -j$(RESETSIM_JOBS) $(RESETSIM_RUNS); \
	  passed=$$(cat $(RESETSIM)/runs/*.verdict 2>/dev/null | grep -c "^pass$$"); \
	  failed=$$(( $(words $(RESETSIM_RUNS)) - passed )); \
	  echo "sim-reset-random: $$passed passed, $$failed failed in" \
	    "$$(awk "BEGIN { printf \"%.0f\", $$EPOCHREALTIME - $$start }") s"; \
	  [ $$failed -eq 0 ]

# The bench on a copy of the RTL whose FORCE_PLAIN has lost its reset must fail and say why
RESETSIM_SELFTEST := $(RESETSIM)/selftest
RESETSIM_CASE := tests/cases/resets/force_plain_reset.case
RESETSIM_SELFTEST_EXPECT := ^reset: FAIL register reset values

sim-reset-random-selftest:
	@rm -rf $(RESETSIM_SELFTEST) && mkdir -p $(RESETSIM_SELFTEST)
	@echo "sim-reset-random-selftest: $(RESETSIM_CASE) planted in $(RESETSIM_SELFTEST)/copy"
	@python3 -c 'import pathlib, sys; sys.path.insert(0, "tests/cases/faults"); import plant; \
	  plant.plant(plant.read_case(pathlib.Path(sys.argv[1])), pathlib.Path(sys.argv[2]).resolve())' \
	  $(RESETSIM_CASE) $(RESETSIM_SELFTEST)/copy
	@start=$$EPOCHREALTIME; \
	  $(call resetsim_run,rtl,both,1,$(RESETSIM_SELFTEST)/run.log,$(RESETSIM_SELFTEST)/copy/); \
	  status=$$?; seconds=$$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }"); \
	  reason=$$(grep -m 1 -E "$(RESETSIM_SELFTEST_EXPECT)" $(RESETSIM_SELFTEST)/run.log); \
	  if [ $$status -ne 0 ] && [ -n "$$reason" ]; then \
	    echo "sim-reset-random-selftest: pass, the bench failed (exit $$status) in $$seconds s: $${reason#reset: }"; \
	    grep -E "^reset: order " $(RESETSIM_SELFTEST)/run.log | tail -1; \
	  else \
	    echo "sim-reset-random-selftest: FAIL, exit $$status and no line matching '$(RESETSIM_SELFTEST_EXPECT)'," \
	      "see $(RESETSIM_SELFTEST)/run.log"; exit 1; fi
