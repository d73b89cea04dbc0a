# Project checks beyond sign-off

.PHONY: check-flat-timing check-clock-tree check-slvt check-outline check-slice-utilization \
        check-withdrawn-all check-pin-sides checks-selftest

CHECKS_BUILD := $(BUILD)/checks
CHECKS_SCRIPTS := scripts/checks
CHECKS_CASES := tests/cases/checks
CHECKS_PYTHON := $(or $(PYTHON_EXE),python3) -B
CHECKS_SIGNOFF := $(BUILD)/signoff
CHECKS_SLICE_RESULTS := $(BUILD)/dcp_slice/results/asap7/dcp_slice/base
CHECKS_TILE_RESULTS := $(TILE_FINAL_RESULTS)
CHECKS_LEFS = $(wildcard $(PLATFORM_COPY)/lef/*.lef)

# Timing sessions, one a level and corner
# laypnr times the inputs of a gate that share a net as switching together,
# which read the slice 4 ps worse than the sign-off timer, so it is set to
# take them one by one as sign-off does.
CHECKS_TIMER = env CHECK_ROOT=$(ROOT) CHECK_LIBERTY=$(PLATFORM_COPY)/lib/NLDM CHECK_BLOCK=dcp_slice \
  CHECK_TIMER_SETUP='set_joint_inputs 0'
CHECKS_LAYPNR = $(OPENROAD_EXE) -no_splash -threads 3 -exit
CHECKS_TIMED = '^(flat_timing|clock_tree):|^Error|ERROR'

# Run a script at both levels and corners, and fail if any run fails
checks_timing_runs = mkdir -p $(CHECKS_BUILD); failures=0; \
  for level in dcp_slice dcp_tile; do \
    for corner in SS FF; do \
      log=$(CHECKS_BUILD)/$(1)_$${level}_$$corner.log; \
      $(CHECKS_TIMER) CHECK_LEVEL=$$level CHECK_CORNER=$$corner CHECK_RUNS=$(CHECKS_SIGNOFF) \
        CHECK_SDC=constraints/$${level}_func.sdc $(CHECKS_LAYPNR) $(CHECKS_SCRIPTS)/$(1).tcl > $$log 2>&1 \
        || failures=$$((failures + 1)); \
      grep -E $(CHECKS_TIMED) $$log; \
      grep -qE "^$(1): (PASS  $$level $$corner\$$|FAIL  $$level $$corner[,:] )" $$log \
        || { echo "$(1): FAIL  $$level $$corner ended without a verdict"; tail -5 $$log; }; \
    done; \
  done; \
  echo "$(1): $$failures of 4 runs failed, logs in $(CHECKS_BUILD)"; \
  test $$failures -eq 0

check-flat-timing:
	@$(call checks_timing_runs,flat_timing)

check-clock-tree:
	@$(call checks_timing_runs,clock_tree)

# Layout figures of the DEF files
check-slvt:
	@$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/slvt_share.py dcp_slice=$(CHECKS_SLICE_RESULTS)/6_final.def \
	  dcp_tile=$(CHECKS_TILE_RESULTS)/6_final.def

check-outline:
	@lef=$$($(TILE_ORFS) print-TILE_SLICE_LEF | sed 's/^[^:]*: *//'); \
	test -n "$$lef" || { echo "outline: FAIL  the tile flow names no TILE_SLICE_LEF"; exit 1; }; \
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/outline.py $(CHECKS_TILE_RESULTS)/6_final.def $(BUILD)/dcp_tile/placed.def \
	  --lef $$lef --cell-lefs $(CHECKS_LEFS)

# Signal pins of the routed tile on their edges
check-pin-sides:
	@$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/pin_sides.py $(CHECKS_TILE_RESULTS)/6_final.def

check-slice-utilization:
	@$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/slice_utilization.py $(CHECKS_SLICE_RESULTS)/6_final.def \
	  --synth $(CHECKS_SLICE_RESULTS)/1_2_yosys.v --lefs $(CHECKS_LEFS)

# Withdrawn memory in the results of both levels and in the flows' LEF lists
check-withdrawn-all:
	@$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/withdrawn_all.py \
	  --netlists $(BUILD)/dcp_slice/synth/dcp_slice.v $(CHECKS_SLICE_RESULTS)/6_final.v \
	    $(BUILD)/dcp_tile/synth.v $(CHECKS_TILE_RESULTS)/6_final.v \
	  --defs $(CHECKS_SLICE_RESULTS)/6_final.def $(CHECKS_TILE_RESULTS)/6_final.def \
	  --gds $(CHECKS_SLICE_RESULTS)/6_final.gds $(CHECKS_TILE_RESULTS)/6_final.gds \
	  --lef-lists "dcp_slice=$$($(SLICE_ORFS) print-ADDITIONAL_LEFS)" "dcp_tile=$$($(TILE_ORFS) print-ADDITIONAL_LEFS)" \
	  --lef-dirs $(PLATFORM_COPY)/lef

# Each check on its bad input, which must fail with the finding named
CHECKS_SELFTEST := $(CHECKS_BUILD)/selftest
CHECKS_BAD_TIMING = $(CHECKS_TIMER) CHECK_LEVEL=dcp_tile CHECK_CORNER=SS CHECK_SDC=$(CHECKS_CASES)/timing/func.sdc

checks-selftest:
	@mkdir -p $(CHECKS_SELFTEST); passed=0; failed=0; \
	expect() { \
	  name=$$1; finding=$$2; shift 2; log=$(CHECKS_SELFTEST)/$$name.log; \
	  if "$$@" > $$log 2>&1; then \
	    echo "checks-selftest: FAIL  $$name passed on its bad input"; failed=$$((failed + 1)); \
	  elif ! grep -q -E "$$finding" $$log; then \
	    echo "checks-selftest: FAIL  $$name failed without '$$finding', see $$log"; failed=$$((failed + 1)); \
	  else \
	    echo "checks-selftest: PASS  $$name fails as it must: $$(grep -m1 -E "$$finding" $$log)"; passed=$$((passed + 1)); \
	  fi; \
	}; \
	expect flat_timing 'FAIL  dcp_tile SS setup across' \
	  $(CHECKS_BAD_TIMING) CHECK_RUNS=$(CHECKS_CASES)/timing $(CHECKS_LAYPNR) $(CHECKS_SCRIPTS)/flat_timing.tcl; \
	expect flat_timing_missing 'FAIL  dcp_tile SS: .*final.v is missing' \
	  $(CHECKS_BAD_TIMING) CHECK_RUNS=$(CHECKS_SELFTEST)/no_runs $(CHECKS_LAYPNR) $(CHECKS_SCRIPTS)/flat_timing.tcl; \
	expect clock_tree 'FAIL  dcp_tile SS core_clk skew' \
	  $(CHECKS_BAD_TIMING) CHECK_RUNS=$(CHECKS_CASES)/timing $(CHECKS_LAYPNR) $(CHECKS_SCRIPTS)/clock_tree.tcl; \
	expect slvt 'FAIL  bad high_slvt.def' \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/slvt_share.py bad=$(CHECKS_CASES)/slvt/high_slvt.def; \
	expect slvt_missing 'FAIL  .*is missing' \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/slvt_share.py bad=$(CHECKS_SELFTEST)/no_such.def; \
	expect outline 'FAIL  die .*1.600:1' \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/outline.py $(CHECKS_CASES)/outline/square_tile.def \
	    --lef $(CHECKS_CASES)/outline/cells.lef --cell-lefs $(CHECKS_CASES)/outline/cells.lef; \
	expect outline_channel 'FAIL  channel u_slice0 to u_slice1: 20.000' \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/outline.py $(CHECKS_CASES)/outline/square_tile.def \
	    --lef $(CHECKS_CASES)/outline/cells.lef --cell-lefs $(CHECKS_CASES)/outline/cells.lef; \
	expect pin_sides 'FAIL  key_data\[1\] \(key_ north\) touches south' \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/pin_sides.py $(CHECKS_CASES)/pin_sides/wrong_edge.def; \
	expect slice_utilization 'FAIL  synthesized .*60.0%' \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/slice_utilization.py $(CHECKS_CASES)/utilization/full_slice.def \
	    --synth $(CHECKS_CASES)/utilization/full_slice.v --lefs $(CHECKS_CASES)/utilization/cells.lef; \
	$(CHECKS_PYTHON) $(CHECKS_CASES)/withdrawn/make_case.py $(CHECKS_SELFTEST)/withdrawn; \
	expect withdrawn_gds 'FAIL  GDS .*1 named' \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/withdrawn_all.py --gds $(CHECKS_SELFTEST)/withdrawn/named.gds; \
	expect withdrawn_netlist 'FAIL  netlist .*yes' \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/withdrawn_all.py --netlists $(CHECKS_SELFTEST)/withdrawn/named.v \
	    --defs $(CHECKS_SELFTEST)/withdrawn/named.def; \
	expect withdrawn_lef_list 'FAIL  bad ADDITIONAL_LEFS' \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/withdrawn_all.py \
	    --lef-lists "bad=ADDITIONAL_LEFS: $(CHECKS_SELFTEST)/withdrawn/fakeram_256x64.lef"; \
	echo "checks-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
