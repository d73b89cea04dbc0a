# Hand-off views, SDC and the Liberty check, in laypnr

.PHONY: handoff-tile-views handoff-sdc check-liberty check-liberty-selftest

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_THREADS := 4

# Tile views, one session a corner
# The views go to the hand-off folder, with stamps of their own, so that the
# tile flow's folders are only read.
HANDOFF_TILE_VIEWS ?= $(HANDOFF)/tile_views
HANDOFF_TILE_ORFS = $(TILE_FINAL_ORFS) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(ROOT)/$(HANDOFF)/logs

# laypnr times the inputs of a gate that share a net as switching together
# when it writes a timing model, but not on the paths that report_checks
# gives; sign-off's timer takes them one by one. The tile's views and their
# check are timed so: with the default, write_timing_model put fabric_rst_n's
# setup 12.2 ps above the layout's timing at SS. The slice's views are written
# with the default, and its check follows them (within 0.62 ps at every corner).
TILE_VIEW_TIMER_SETUP := set_joint_inputs 0
HANDOFF_TIMER_SETUP_dcp_tile = $(TILE_VIEW_TIMER_SETUP)
HANDOFF_TIMER_SETUP_dcp_slice =

handoff-tile-views: tile-eco-keys slice-views
	@for corner in $(HANDOFF_CORNERS); do \
	  $(STAGE) tile_views_$$corner $(HANDOFF)/stamps \
	    "$(TILE_FINAL_RESULTS)/6_final.odb $(TILE_ROOT)/flow/scripts/tile_abstract.tcl $(TILE_CONSTRAINTS) $(TOOLS_DIR)/handoff.mk \
	     $(SLICE_VIEWS)/dcp_slice.lef $(SLICE_VIEWS)/dcp_slice_$$corner.lib" \
	    "$(HANDOFF_TILE_VIEWS)/dcp_tile_$$corner.lib $(HANDOFF_TILE_VIEWS)/dcp_tile_$$corner.spef" \
	    $(HANDOFF_TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/scripts/tile_abstract.tcl RUN_LOG_NAME_STEM=tile_views_$$corner \
	      TILE_VIEW_CORNER=$$corner TILE_VIEWS=$(ROOT)/$(HANDOFF_TILE_VIEWS) TILE_VIEW_TIMER_SETUP="$(TILE_VIEW_TIMER_SETUP)" \
	      TILE_FUNC_SDC=$(TILE_ROOT)/constraints/dcp_tile_func.sdc \
	    || exit 1; \
	done
	@test -s $(HANDOFF_TILE_VIEWS)/dcp_tile.lef

# Hand-off SDC, one session a level, mode and corner
# Each reads the project's SDC on the routed layout and the hand-off SPEF, as
# sign-off does, and writes it out with every port delay on its reference pin,
# so that chip integration reads it without the sign-off installation. The
# register nearest the mean arrival differs between corners, hence a file each.
HANDOFF_SDC_DIR ?= $(HANDOFF)/sdc
HANDOFF_MODES ?= func shift
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl
HANDOFF_LAYOUT_dcp_slice = $(SLICE_RESULTS)/6_final.odb
HANDOFF_LAYOUT_dcp_tile = $(TILE_FINAL_RESULTS)/6_final.odb
HANDOFF_CONSTRAINTS_dcp_slice = constraints/dcp_slice_$(1).sdc
HANDOFF_CONSTRAINTS_dcp_tile = constraints/dcp_tile_$(1).sdc constraints/dcp_tile_crossings.sdc
handoff_spef = $(if $(filter dcp_slice,$(1)),$(SLICE_VIEWS)/dcp_slice_$(2).spef,$(HANDOFF_TILE_VIEWS)/dcp_tile_$(2).spef)
handoff_corner_tag = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# The slice's libraries lack the RVT buffer that its SDC names as the port driver.
handoff_sdc_libs = $(if $(filter dcp_slice,$(1)), \
  $(HANDOFF_MEMORY_LIBS) $(ROOT)/$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_RVT_$(call handoff_corner_tag,$(2))_nldm_220122.lib.gz, \
  $(ROOT)/$(SLICE_VIEWS)/dcp_slice_$(2).lib)

# Session: $(1) level, $(2) mode, $(3) corner
handoff_resolve = $(STAGE) sdc_$(1)_$(2)_$(3) $(HANDOFF)/stamps \
    "$(HANDOFF_LAYOUT_$(1)) $(call handoff_spef,$(1),$(3)) $(call HANDOFF_CONSTRAINTS_$(1),$(2)) $(HANDOFF_SDC_HELPER) \
     scripts/handoff/resolve_sdc.tcl $(TOOLS_DIR)/handoff.mk $(call handoff_sdc_libs,$(1),$(3))" \
    "$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).sdc" \
    sh -c 'timeout $(HANDOFF_LIMIT) $(HANDOFF_FLOW_$(1)) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(ROOT)/$(HANDOFF)/logs run \
      RUN_SCRIPT=$(ROOT)/scripts/handoff/resolve_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(1)_$(2)_$(3) \
      HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC_OUT=$(ROOT)/$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).sdc \
      HANDOFF_PROJECT_SDC=$(ROOT)/constraints/$(1)_$(2).sdc HANDOFF_SPEF=$(ROOT)/$(call handoff_spef,$(1),$(3)) \
      HANDOFF_EXTRA_LIBS="$(strip $(call handoff_sdc_libs,$(1),$(3)))" HANDOFF_TIMER_SETUP="$(HANDOFF_TIMER_SETUP_$(1))" \
      > /dev/null 2>&1 || { grep -h -m 5 -E "FAIL|ERROR|Error" $(HANDOFF)/logs/sdc_$(1)_$(2)_$(3).log; \
        echo "handoff-sdc: FAIL  $(1) $(2) $(3), see $(HANDOFF)/logs/sdc_$(1)_$(2)_$(3).log"; exit 1; }; \
      grep -h "^resolve_sdc: [0-9]" $(HANDOFF)/logs/sdc_$(1)_$(2)_$(3).log'

handoff-sdc: slice-views tile-eco-keys handoff-tile-views
	@mkdir -p $(HANDOFF_SDC_DIR)
	@$(foreach level,dcp_slice dcp_tile,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_resolve,$(level),$(mode),$(corner)) || exit 1;)))

# Liberty against the routed layout, one timing session a level and corner
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3) -B
HANDOFF_LIMIT ?= 900
HANDOFF_FLOW_dcp_slice = $(SLICE_ROUTE_ORFS)
HANDOFF_FLOW_dcp_tile = $(TILE_FINAL_ORFS)
HANDOFF_MEMORY_LIBS := $(addprefix $(ROOT)/$(LIBERTY_DIR)/,fakeram7_128x64.lib fakeregfile_128x64.lib)

# Libraries beside the corner's cells: $(1) level, $(2) corner
handoff_extra_libs = $(if $(filter dcp_slice,$(1)),$(HANDOFF_MEMORY_LIBS),$(ROOT)/$(HANDOFF)/dcp_slice/dcp_slice_$(2).lib)

# The views' own SDC, which stays in the build since it sources the sign-off helper
HANDOFF_VIEWS_SDC_dcp_slice = $(SLICE_VIEWS)/dcp_slice_views.sdc
HANDOFF_VIEWS_SDC_dcp_tile = $(HANDOFF_TILE_VIEWS)/dcp_tile_views.sdc

# Session and comparison: $(1) level, $(2) corner, $(3) folder, $(4) Liberty, $(5) SPEF, $(6) time limit in s
# The folder is emptied first, so that a session that dies leaves no earlier results behind.
handoff_liberty = rm -rf $(3)/$(1)_$(2) $(3)/$(1)_$(2).log && mkdir -p $(3) && \
  { timeout $(or $(6),$(HANDOFF_LIMIT)) $(HANDOFF_FLOW_$(1)) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(ROOT)/$(3) run \
      RUN_SCRIPT=$(ROOT)/scripts/handoff/liberty_timing.tcl RUN_LOG_NAME_STEM=$(1)_$(2) \
      HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_TIMING=$(ROOT)/$(3)/$(1)_$(2) \
      HANDOFF_EXTRA_LIBS="$(call handoff_extra_libs,$(1),$(2))" HANDOFF_TIMER_SETUP="$(HANDOFF_TIMER_SETUP_$(1))" \
      HANDOFF_SDC=$(ROOT)/$(HANDOFF_VIEWS_SDC_$(1)) HANDOFF_SPEF=$(5) > /dev/null 2>&1; \
    status=$$?; \
    if [ $$status -ne 0 ]; then \
      reason=""; [ $$status -eq 124 ] && reason=", timed out"; \
      echo "liberty: FAIL  $(1) $(2): the timing session ended with exit $$status$$reason, see $(3)/$(1)_$(2).log"; \
      grep -h -m 3 -E "FAIL|ERROR|Error" $(3)/$(1)_$(2).log 2>/dev/null; false; \
    else \
      $(HANDOFF_PYTHON) scripts/handoff/check_liberty.py --level $(1) --corner $(2) --liberty $(4) \
        --timing $(3)/$(1)_$(2) --log $(3)/$(1)_$(2).log; \
    fi; }

check-liberty:
	@failures=0; \
	$(foreach level,dcp_slice dcp_tile,$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "liberty: timing $(level) at $(corner)"; \
	  $(call handoff_liberty,$(level),$(corner),$(HANDOFF_CHECKS),$(HANDOFF)/$(level)/$(level)_$(corner).lib,$(ROOT)/$(HANDOFF)/$(level)/$(level)_$(corner).spef) \
	    || failures=$$((failures + 1));)) \
	echo "liberty: $$failures of 6 failed, results in $(HANDOFF_CHECKS)"; \
	test $$failures -eq 0

# Each bad input must fail the check, with the finding named
HANDOFF_SELFTEST := $(HANDOFF)/selftest
HANDOFF_GOOD_LIB := $(HANDOFF)/dcp_slice/dcp_slice_ss.lib
HANDOFF_GOOD_SPEF := $(ROOT)/$(HANDOFF)/dcp_slice/dcp_slice_ss.spef
handoff_compare = $(HANDOFF_PYTHON) scripts/handoff/check_liberty.py --level dcp_slice --corner ss \
  --timing $(HANDOFF_SELFTEST)/good/dcp_slice_ss --log $(HANDOFF_SELFTEST)/$(1).log --liberty $(2)

check-liberty-selftest:
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST); passed=0; failed=0; \
	judge() { \
	  name=$$1; status=$$2; finding=$$3; log=$(HANDOFF_SELFTEST)/$$name.out; \
	  if [ $$status -eq 0 ]; then \
	    echo "check-liberty-selftest: FAIL  $$name passed on its bad input, see $$log"; failed=$$((failed + 1)); \
	  elif ! grep -q -E "$$finding" $$log; then \
	    echo "check-liberty-selftest: FAIL  $$name failed without '$$finding', see $$log"; failed=$$((failed + 1)); \
	  else \
	    echo "check-liberty-selftest: PASS  $$name fails as it must: $$(grep -m1 -E "$$finding" $$log)"; passed=$$((passed + 1)); \
	  fi; \
	}; \
	echo "check-liberty-selftest: timing dcp_slice at ss"; \
	if ( $(call handoff_liberty,dcp_slice,ss,$(HANDOFF_SELFTEST)/good,$(HANDOFF_GOOD_LIB),$(HANDOFF_GOOD_SPEF)) ) \
	    > $(HANDOFF_SELFTEST)/good.out 2>&1; then \
	  echo "check-liberty-selftest: PASS  the good view passes: $$(grep -m1 '^liberty: PASS' $(HANDOFF_SELFTEST)/good.out)"; \
	  passed=$$((passed + 1)); \
	else \
	  echo "check-liberty-selftest: FAIL  the good view fails, see $(HANDOFF_SELFTEST)/good.out"; failed=$$((failed + 1)); \
	fi; \
	cp $(HANDOFF_SELFTEST)/good/dcp_slice_ss.log $(HANDOFF_SELFTEST)/finished.log; \
	head -n -3 $(HANDOFF_SELFTEST)/finished.log > $(HANDOFF_SELFTEST)/cut.log; \
	$(HANDOFF_PYTHON) scripts/handoff/liberty_mutant.py $(HANDOFF_GOOD_LIB) $(HANDOFF_SELFTEST) | tee $(HANDOFF_SELFTEST)/mutants.out; \
	port=$$(sed -n 's/^liberty_mutant: shifted //p' $(HANDOFF_SELFTEST)/mutants.out); \
	( $(call handoff_compare,finished,$(HANDOFF_SELFTEST)/shifted.lib) ) > $(HANDOFF_SELFTEST)/shifted_arc.out 2>&1; \
	judge shifted_arc $$? "$$port setup rise from core_clk: model .*difference (9|10)\.[0-9]+ ps"; \
	( $(call handoff_compare,finished,$(HANDOFF_SELFTEST)/unknown.lib) ) > $(HANDOFF_SELFTEST)/unknown_arc.out 2>&1; \
	judge unknown_arc $$? "cannot compare the arc type recovery_rising"; \
	( $(call handoff_compare,finished,$(HANDOFF_SELFTEST)/dropped.lib) ) > $(HANDOFF_SELFTEST)/dropped_arc.out 2>&1; \
	judge dropped_arc $$? "timed in the layout, no arc in the model"; \
	( $(call handoff_compare,finished,$(HANDOFF_SELFTEST)/no_such.lib) ) > $(HANDOFF_SELFTEST)/missing_liberty.out 2>&1; \
	judge missing_liberty $$? "FAIL  dcp_slice ss: .*no_such.lib is missing"; \
	( $(call handoff_compare,cut,$(HANDOFF_GOOD_LIB)) ) > $(HANDOFF_SELFTEST)/cut_session.out 2>&1; \
	judge cut_session $$? "FAIL  dcp_slice ss: the timing session did not finish"; \
	( $(call handoff_liberty,dcp_slice,ss,$(HANDOFF_SELFTEST)/spef,$(HANDOFF_GOOD_LIB),$(ROOT)/$(HANDOFF_SELFTEST)/no_such.spef) ) \
	  > $(HANDOFF_SELFTEST)/missing_spef.out 2>&1; \
	judge missing_spef $$? "FAIL  dcp_slice ss: the timing session ended with exit [1-9]"; \
	grep -q "no_such.spef is missing" $(HANDOFF_SELFTEST)/missing_spef.out || { \
	  echo "check-liberty-selftest: FAIL  missing_spef did not name the file"; failed=$$((failed + 1)); }; \
	( $(call handoff_liberty,dcp_slice,ss,$(HANDOFF_SELFTEST)/timeout,$(HANDOFF_GOOD_LIB),$(HANDOFF_GOOD_SPEF),1) ) \
	  > $(HANDOFF_SELFTEST)/timeout.out 2>&1; \
	judge timeout $$? "FAIL  dcp_slice ss: the timing session ended with exit 124, timed out"; \
	echo "check-liberty-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
