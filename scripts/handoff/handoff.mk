# Hand-off of both levels

.PHONY: handoff check-withdrawn-handoff check-withdrawn-handoff-selftest check-handoff-sdc check-handoff-sdc-selftest

HANDOFF ?= $(BUILD)/handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3) -B
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_TILE_VIEWS ?= $(HANDOFF)/tile_views
HANDOFF_MODES ?= func shift
HANDOFF_SDC_DIR ?= $(HANDOFF)/sdc
HANDOFF_SLICE_RESULTS := $(BUILD)/dcp_slice/results/asap7/dcp_slice/base
HANDOFF_TILE_RESULTS := $(TILE_FINAL_RESULTS)

# Files of the hand-off: level, kind, corner or mode, the target that makes it, source, name
# An SDC is one mode at one corner, named as mode,corner. The views' own SDC
# is not handed off, since it sources the sign-off helper.
HANDOFF_FILES := \
  dcp_slice gds - slice-route $(HANDOFF_SLICE_RESULTS)/6_final.gds dcp_slice.gds \
  dcp_slice lef - slice-views $(BUILD)/dcp_slice/views/dcp_slice.lef dcp_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS), \
    dcp_slice liberty $(corner) slice-views $(BUILD)/dcp_slice/views/dcp_slice_$(corner).lib dcp_slice_$(corner).lib \
    dcp_slice spef $(corner) slice-views $(BUILD)/dcp_slice/views/dcp_slice_$(corner).spef dcp_slice_$(corner).spef) \
  dcp_slice netlist - slice-route $(HANDOFF_SLICE_RESULTS)/6_final.v dcp_slice.v \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    dcp_slice sdc $(mode),$(corner) handoff-sdc $(HANDOFF_SDC_DIR)/dcp_slice_$(mode)_$(corner).sdc dcp_slice_$(mode)_$(corner).sdc)) \
  dcp_tile gds - tile-eco-keys $(HANDOFF_TILE_RESULTS)/6_final.gds dcp_tile.gds \
  dcp_tile lef - handoff-tile-views $(HANDOFF_TILE_VIEWS)/dcp_tile.lef dcp_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS), \
    dcp_tile liberty $(corner) handoff-tile-views $(HANDOFF_TILE_VIEWS)/dcp_tile_$(corner).lib dcp_tile_$(corner).lib \
    dcp_tile spef $(corner) handoff-tile-views $(HANDOFF_TILE_VIEWS)/dcp_tile_$(corner).spef dcp_tile_$(corner).spef) \
  dcp_tile netlist - tile-eco-keys $(HANDOFF_TILE_RESULTS)/6_final.v dcp_tile.v \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    dcp_tile sdc $(mode),$(corner) handoff-sdc $(HANDOFF_SDC_DIR)/dcp_tile_$(mode)_$(corner).sdc dcp_tile_$(mode)_$(corner).sdc))

# Every 6 words make one entry
handoff_entries = $(if $(1),--entry $(wordlist 1,6,$(1)) $(call handoff_entries,$(wordlist 7,$(words $(1)),$(1))))

# Link the files, write the manifest, then look into both GDS files
# The tile's GDS must hold the eight slices and, in them, 72 memories: four
# fakeram7_128x64 and five fakeregfile_128x64 in each slice.
handoff: slice-views tile-eco-keys handoff-tile-views handoff-sdc
	@$(HANDOFF_PYTHON) scripts/handoff/assemble.py --out $(HANDOFF) $(call handoff_entries,$(HANDOFF_FILES))
	@failures=0; \
	$(HANDOFF_PYTHON) scripts/handoff/gds_cells.py $(HANDOFF)/dcp_tile/dcp_tile.gds dcp_tile \
	  dcp_slice=8 fakeram7_128x64=32:stub fakeregfile_128x64=40:stub || failures=$$((failures + 1)); \
	$(HANDOFF_PYTHON) scripts/handoff/gds_cells.py $(HANDOFF)/dcp_slice/dcp_slice.gds dcp_slice \
	  dcp_slice=1 fakeram7_128x64=4:stub fakeregfile_128x64=5:stub || failures=$$((failures + 1)); \
	echo "handoff: $$failures of 2 GDS files failed, manifest in $(HANDOFF)/manifest.tsv"; \
	test $$failures -eq 0

# Withdrawn memory in every file of the manifest
check-withdrawn-handoff:
	@$(HANDOFF_PYTHON) scripts/checks/withdrawn_all.py --manifest $(HANDOFF)/manifest.tsv

# A manifest with a missing file, a changed file and one that names the memory
HANDOFF_WITHDRAWN_CASE := $(HANDOFF)/selftest_withdrawn

check-withdrawn-handoff-selftest:
	@rm -rf $(HANDOFF_WITHDRAWN_CASE) && mkdir -p $(HANDOFF_WITHDRAWN_CASE)
	@$(HANDOFF_PYTHON) tests/cases/checks/withdrawn/make_case.py $(HANDOFF_WITHDRAWN_CASE)/files
	@printf 'module clean;\nendmodule\n' > $(HANDOFF_WITHDRAWN_CASE)/files/clean.v
	@passed=0; failed=0; \
	for case in missing changed named; do \
	  mkdir -p $(HANDOFF_WITHDRAWN_CASE)/$$case; \
	  cp $(HANDOFF_WITHDRAWN_CASE)/files/clean.v $(HANDOFF_WITHDRAWN_CASE)/$$case/; \
	  (cd $(HANDOFF_WITHDRAWN_CASE) && $(HANDOFF_PYTHON) $(ROOT)/scripts/handoff/assemble.py --out $$case \
	    --entry case netlist - none $$case/clean.v clean.v \
	    $$( [ $$case = named ] && echo "--entry case gds - none files/named.gds named.gds" ) > /dev/null) || exit 1; \
	done; \
	rm $(HANDOFF_WITHDRAWN_CASE)/missing/clean.v; \
	echo "// edited" >> $(HANDOFF_WITHDRAWN_CASE)/changed/clean.v; \
	for expectation in "missing:netlist case/clean.v: missing" "changed:changed since the manifest" "named:gds case/named.gds names fakeram_256x64: yes"; do \
	  case=$${expectation%%:*}; finding=$${expectation#*:}; log=$(HANDOFF_WITHDRAWN_CASE)/$$case.out; \
	  if $(HANDOFF_PYTHON) scripts/checks/withdrawn_all.py --manifest $(HANDOFF_WITHDRAWN_CASE)/$$case/manifest.tsv > $$log 2>&1; then \
	    echo "check-withdrawn-handoff-selftest: FAIL  $$case passed, see $$log"; failed=$$((failed + 1)); \
	  elif grep -q "$$finding" $$log; then \
	    echo "check-withdrawn-handoff-selftest: PASS  $$case fails as it must: $$(grep -m1 "$$finding" $$log)"; passed=$$((passed + 1)); \
	  else \
	    echo "check-withdrawn-handoff-selftest: FAIL  $$case failed without '$$finding', see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "check-withdrawn-handoff-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off SDC in a plain timer, one session a level, mode and corner
# Each file must source nothing, read without a message on the hand-off
# netlist, and set every port delay that the project's SDC sets, on a
# reference pin.
HANDOFF_SDC_TIMER ?= sta -no_splash -no_init -exit -threads 4
HANDOFF_SDC_LIMIT ?= 600
HANDOFF_SDC_CHECKS := $(HANDOFF)/sdc_checks
HANDOFF_SDC_MEMORIES := $(addprefix $(LIBERTY_DIR)/,fakeram7_128x64.lib fakeregfile_128x64.lib)
handoff_kit_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(LIBERTY_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
handoff_corner_libs = $(call handoff_kit_libs,$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(3))))) \
  $(if $(filter dcp_slice,$(2)),$(HANDOFF_SDC_MEMORIES),$(1)/dcp_slice/dcp_slice_$(3).lib)

# Check: $(1) hand-off folder, $(2) level, $(3) mode, $(4) work folder, $(5) corners, $(6) time limit in s
handoff_sdc_check = $(HANDOFF_PYTHON) scripts/handoff/check_sdc.py --manifest $(1)/manifest.tsv --level $(2) --mode $(3) \
  --project-sdc constraints/$(2)_$(3).sdc --netlist $(1)/$(2)/$(2).v --timer "$(HANDOFF_SDC_TIMER)" \
  --work $(4)/$(2)_$(3) --limit $(or $(6),$(HANDOFF_SDC_LIMIT)) \
  $(foreach corner,$(5),--libs $(corner) $(call handoff_corner_libs,$(1),$(2),$(corner)))

# Every level, mode and corner must pass, and a session that ends early fails.
HANDOFF_SDC_COUNT = $(words $(foreach level,dcp_slice dcp_tile,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS))))

check-handoff-sdc:
	@rm -rf $(HANDOFF_SDC_CHECKS) && mkdir -p $(HANDOFF_SDC_CHECKS) && : > $(HANDOFF_SDC_CHECKS)/lines.txt; stopped=0; \
	$(foreach level,dcp_slice dcp_tile,$(foreach mode,$(HANDOFF_MODES), \
	  $(call handoff_sdc_check,$(HANDOFF),$(level),$(mode),$(HANDOFF_SDC_CHECKS),$(HANDOFF_CORNERS)) \
	    | tee -a $(HANDOFF_SDC_CHECKS)/lines.txt; [ $${PIPESTATUS[0]} -eq 0 ] || stopped=$$((stopped + 1));)) \
	passed=$$(grep -c "^handoff-sdc: PASS" $(HANDOFF_SDC_CHECKS)/lines.txt); \
	failed=$$(grep -c "^handoff-sdc: FAIL" $(HANDOFF_SDC_CHECKS)/lines.txt); \
	echo "handoff-sdc: $$passed passed, $$failed failed, of $(HANDOFF_SDC_COUNT) files"; \
	test $$failed -eq 0 -a $$stopped -eq 0 -a $$passed -eq $(HANDOFF_SDC_COUNT)

# A good copy of the slice's func SDC at SS must pass, and each bad copy fail with its finding.
HANDOFF_SDC_CASES := $(HANDOFF)/selftest_sdc
HANDOFF_SDC_GOOD := $(HANDOFF)/dcp_slice/dcp_slice_func_ss.sdc

check-handoff-sdc-selftest:
	@rm -rf $(HANDOFF_SDC_CASES) && mkdir -p $(HANDOFF_SDC_CASES)
	@test -s $(HANDOFF_SDC_GOOD) || { echo "check-handoff-sdc-selftest: FAIL  $(HANDOFF_SDC_GOOD) is missing"; exit 1; }
	@for case in good source removed ideal unknown crash timeout missing; do \
	  mkdir -p $(HANDOFF_SDC_CASES)/files/$$case; cp $(HANDOFF_SDC_GOOD) $(HANDOFF_SDC_CASES)/files/$$case/case.sdc; \
	done
	@echo "source /opt/signoff/sdc.tcl" >> $(HANDOFF_SDC_CASES)/files/source/case.sdc
	@port=$$(sed -n 's/^set_input_delay .*\(\[get_ports {[^}]*}\]\)$$/\1/p' $(HANDOFF_SDC_GOOD) | head -1); \
	awk -v port="$$port" '!(/^set_input_delay / && index($$0, port))' $(HANDOFF_SDC_GOOD) > $(HANDOFF_SDC_CASES)/files/removed/case.sdc; \
	echo "check-handoff-sdc-selftest: removed every input delay of $$port"
	@port=$$(sed -n 's/^set_output_delay .*\(\[get_ports {[^}]*}\]\)$$/\1/p' $(HANDOFF_SDC_GOOD) | head -1); \
	awk -v port="$$port" '/^set_output_delay / && index($$0, port) { sub(/ -reference_pin \[get_pins \{[^}]*\}\]/, "") } { print }' \
	  $(HANDOFF_SDC_GOOD) > $(HANDOFF_SDC_CASES)/files/ideal/case.sdc; \
	echo "check-handoff-sdc-selftest: took the reference pin off every output delay of $$port"
	@echo "set_false_path -to [get_pins {u_no_such_register/D}]" >> $(HANDOFF_SDC_CASES)/files/unknown/case.sdc
	@echo "exit 3" >> $(HANDOFF_SDC_CASES)/files/crash/case.sdc
	@passed=0; failed=0; \
	for expectation in \
	  "good:^handoff-sdc: PASS dcp_slice func ss" \
	  "source:FAIL dcp_slice func ss .*line [0-9]+ sources /opt/signoff/sdc.tcl" \
	  "removed:FAIL dcp_slice func ss .*: [0-9]+ of [0-9]+ inputs .* port delays of the project's SDC missing, the first: set_input_delay" \
	  "ideal:FAIL dcp_slice func ss .*[; ] [0-9]+ port delays count from the ideal edge, with no reference pin" \
	  "unknown:FAIL dcp_slice func ss .*messages while reading, the first: .*u_no_such_register" \
	  "crash:FAIL dcp_slice func ss .*the timer session ended with exit 3 before the SDC was written" \
	  "timeout:FAIL dcp_slice func ss: .*timed out after 1 s" \
	  "missing:FAIL dcp_slice func ss: .*dcp_slice_func_ss.sdc is missing"; do \
	  case=$${expectation%%:*}; finding=$${expectation#*:}; log=$(HANDOFF_SDC_CASES)/$$case.out; \
	  limit=$(HANDOFF_SDC_LIMIT); [ $$case = timeout ] && limit=1; \
	  (cd $(HANDOFF_SDC_CASES) && $(HANDOFF_PYTHON) $(ROOT)/scripts/handoff/assemble.py --out $$case \
	    --entry dcp_slice sdc func,ss none files/$$case/case.sdc dcp_slice_func_ss.sdc \
	    --entry dcp_slice netlist - none $(ROOT)/$(HANDOFF)/dcp_slice/dcp_slice.v dcp_slice.v > /dev/null) || exit 1; \
	  [ $$case = missing ] && rm $(HANDOFF_SDC_CASES)/files/missing/case.sdc; \
	  echo "check-handoff-sdc-selftest: $$case"; \
	  $(call handoff_sdc_check,$(HANDOFF_SDC_CASES)/$$case,dcp_slice,func,$(HANDOFF_SDC_CASES)/work_$$case,ss,$$limit) \
	    > $$log 2>&1; status=$$?; \
	  if [ $$case = good ]; then \
	    if [ $$status -eq 0 ] && grep -q -E "$$finding" $$log; then \
	      echo "check-handoff-sdc-selftest: PASS  the good copy passes: $$(grep -m1 -E "$$finding" $$log)"; passed=$$((passed + 1)); \
	    else \
	      echo "check-handoff-sdc-selftest: FAIL  the good copy fails, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	  elif [ $$status -eq 0 ]; then \
	    echo "check-handoff-sdc-selftest: FAIL  $$case passed on its bad input, see $$log"; failed=$$((failed + 1)); \
	  elif grep -q -E "$$finding" $$log; then \
	    echo "check-handoff-sdc-selftest: PASS  $$case fails as it must: $$(grep -m1 -E "$$finding" $$log)"; passed=$$((passed + 1)); \
	  else \
	    echo "check-handoff-sdc-selftest: FAIL  $$case failed without '$$finding', see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "check-handoff-sdc-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
