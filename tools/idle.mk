# Idle power of the tile

.PHONY: power-idle power-idle-selftest

# Layout under measure, by default the current build's
IDLE_BUILD ?= $(BUILD)
IDLE_TILE_RESULTS ?= $(IDLE_BUILD)/tile_flow/results/asap7/dcp_tile/eco_keys
IDLE_SLICE_RESULTS ?= $(IDLE_BUILD)/dcp_slice/results/asap7/dcp_slice/base
IDLE_TILE_SPEF ?= $(IDLE_BUILD)/handoff/tile_views/dcp_tile_tt.spef
IDLE_SLICE_SPEF ?= $(IDLE_BUILD)/dcp_slice/views/dcp_slice_tt.spef
IDLE_LIBERTY ?= $(IDLE_BUILD)/platform/asap7/lib/NLDM
IDLE_TILE_NETLIST = $(IDLE_TILE_RESULTS)/6_final.v
IDLE_SLICE_NETLIST = $(IDLE_SLICE_RESULTS)/6_final.v

# Run settings and outputs
IDLE_OUT ?= $(BUILD)/tests_extra/idle
IDLE_SETTLE_CYCLES ?= 200
IDLE_WINDOW_CYCLES ?= 3000
IDLE_MEMORY_MODELS ?= models/fakeram7_128x64.sv models/fakeregfile_128x64.sv
IDLE_CELLS = $(IDLE_OUT)/cells.v
IDLE_VCD = $(IDLE_OUT)/idle.vcd
IDLE_SCOPE := tile_idle_tb/dut

# Four states from X, at most three threads, ten minutes a run
IDLE_POPPY := timeout 600 poppy sim --timescale 1ns/1ps --seed 1 --threads 3 --build-threads 3
IDLE_ROUTER = timeout 900 $(OPENROAD_EXE) -no_splash -threads 3 -exit

# Bench: $(1) tile netlist, $(2) activity file, $(3) window in core cycles
idle_bench = $(IDLE_POPPY) -nospecify --top tile_idle_tb tests/idle/tile_idle_tb.sv $(IDLE_CELLS) \
  models/ICGx1_ASAP7_75t_L.sv models/ICGx8DC_ASAP7_75t_L.sv $(IDLE_MEMORY_MODELS) $(IDLE_SLICE_NETLIST) $(1) +vcd=$(2) \
  +settle_cycles=$(IDLE_SETTLE_CYCLES) +window_cycles=$(3)

# Power session: $(1) activity file, $(2) tile netlist, $(3) report folder, $(4) slice SPEF if not the default
idle_power = env IDLE_LIBERTY=$(IDLE_LIBERTY) IDLE_TILE_NETLIST=$(2) IDLE_SLICE_NETLIST=$(IDLE_SLICE_NETLIST) \
  IDLE_TILE_SPEF=$(IDLE_TILE_SPEF) IDLE_SLICE_SPEF=$(or $(4),$(IDLE_SLICE_SPEF)) IDLE_SDC=constraints/dcp_tile_func.sdc \
  IDLE_VCD=$(1) IDLE_SCOPE=$(IDLE_SCOPE) IDLE_OUT=$(3) $(IDLE_ROUTER) tests/idle/idle_power.tcl

# Seconds since $$start
idle_seconds = $$(awk "BEGIN { printf \"%.0f\", $$EPOCHREALTIME - $$start }")

# The cell models in the output folder, so that the run never rewrites the other benches' copy
$(IDLE_CELLS): scripts/gatesim/cell_models.py tools/idle.mk
	@mkdir -p $(dir $@)
	python3 scripts/gatesim/cell_models.py --kit $(GATESIM_KIT) --out $@ --skip ICGx1_ASAP7_75t_L ICGx8DC_ASAP7_75t_L

# The bench dumps the idle window alone, and its lines are shown as they come
power-idle: $(IDLE_CELLS)
	@for file in $(IDLE_TILE_NETLIST) $(IDLE_SLICE_NETLIST) $(IDLE_TILE_SPEF) $(IDLE_SLICE_SPEF); do \
	  test -f $$file || { echo "power-idle: FAIL, $$file is missing"; exit 1; }; done
	@rm -f $(IDLE_VCD) $(IDLE_OUT)/sim.log $(IDLE_OUT)/power.log
	@echo "power-idle: simulation of $(IDLE_TILE_NETLIST) with $(IDLE_SLICE_NETLIST)"
	@start=$$EPOCHREALTIME; set -o pipefail; \
	  $(call idle_bench,$(IDLE_TILE_NETLIST),$(IDLE_VCD),$(IDLE_WINDOW_CYCLES)) 2>&1 \
	    | tee $(IDLE_OUT)/sim.log | grep --line-buffered "^idle: "; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^idle: PASS" $(IDLE_OUT)/sim.log; then \
	    echo "power-idle: FAIL, simulation ended with exit $$status, see $(IDLE_OUT)/sim.log"; \
	    grep -m 5 -E "ERROR|error:|FATAL|fatal" $(IDLE_OUT)/sim.log; exit 1; fi; \
	  echo "power-idle: simulation done in $(idle_seconds) s, $$(du -h $(IDLE_VCD) | cut -f1) of activity"
	@echo "power-idle: power with $(IDLE_TILE_SPEF) and $(IDLE_SLICE_SPEF)"
	@start=$$EPOCHREALTIME; set -o pipefail; \
	  $(call idle_power,$(IDLE_VCD),$(IDLE_TILE_NETLIST),$(IDLE_OUT)) 2>&1 | tee $(IDLE_OUT)/power.log \
	    | grep --line-buffered -E "^idle_power: |^Error|ERROR"; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^idle_power: PASS" $(IDLE_OUT)/power.log; then \
	    echo "power-idle: FAIL, power session ended with exit $$status, see $(IDLE_OUT)/power.log"; exit 1; fi; \
	  echo "power-idle: power done in $(idle_seconds) s"

# Each bad input must make the bench or the power session fail and name its finding
IDLE_SELFTEST = $(IDLE_OUT)/selftest
IDLE_SELFTEST_WINDOW := 100

power-idle-selftest: $(IDLE_CELLS)
	@rm -rf $(IDLE_SELFTEST) && mkdir -p $(IDLE_SELFTEST)
	@python3 tests/idle/write_cases.py $(IDLE_SELFTEST) --tile-netlist $(IDLE_TILE_NETLIST)
	@passed=0; failed=0; \
	expect() { \
	  name=$$1; finding=$$2; shift 2; log=$(IDLE_SELFTEST)/$$name.log; start=$$EPOCHREALTIME; \
	  echo "power-idle-selftest: $$name"; \
	  if "$$@" > $$log 2>&1; then \
	    echo "power-idle-selftest: FAIL  $$name passed on its bad input"; failed=$$((failed + 1)); \
	  elif ! grep -q -E "$$finding" $$log; then \
	    echo "power-idle-selftest: FAIL  $$name failed without '$$finding', see $$log"; failed=$$((failed + 1)); \
	  else \
	    echo "power-idle-selftest: PASS  $$name fails as it must in $(idle_seconds) s:" \
	      "$$(grep -m1 -E "$$finding" $$log)"; passed=$$((passed + 1)); \
	  fi; \
	}; \
	expect missing_activity 'FAIL  .*/no_such.vcd is missing' \
	  $(call idle_power,$(IDLE_SELFTEST)/no_such.vcd,$(IDLE_TILE_NETLIST),$(IDLE_SELFTEST)/missing_activity); \
	expect missing_netlist 'FAIL  .*/no_such.v is missing' \
	  $(call idle_power,$(IDLE_SELFTEST)/foreign_names.vcd,$(IDLE_SELFTEST)/no_such.v,$(IDLE_SELFTEST)/missing_netlist); \
	expect foreign_scope 'FAIL  cannot read .*foreign_scope.vcd under $(IDLE_SCOPE)' \
	  $(call idle_power,$(IDLE_SELFTEST)/foreign_scope.vcd,$(IDLE_TILE_NETLIST),$(IDLE_SELFTEST)/foreign_scope); \
	expect foreign_names 'FAIL  0.0% of the pins annotated' \
	  $(call idle_power,$(IDLE_SELFTEST)/foreign_names.vcd,$(IDLE_TILE_NETLIST),$(IDLE_SELFTEST)/foreign_names); \
	expect slice_parasitics 'FAIL  [0-9]+ loaded drivers without parasitics' \
	  $(call idle_power,$(IDLE_SELFTEST)/foreign_names.vcd,$(IDLE_TILE_NETLIST),$(IDLE_SELFTEST)/slice_parasitics,$(IDLE_SELFTEST)/one_net_slice.spef); \
	expect bench_code_valid '^idle: FAIL code_valid not low at $(IDLE_SELFTEST_WINDOW) window edges' \
	  $(call idle_bench,$(IDLE_SELFTEST)/code_valid_high.v,$(IDLE_SELFTEST)/code_valid_high.vcd,$(IDLE_SELFTEST_WINDOW)); \
	echo "power-idle-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
