# Unit benches of the cuckoo table and the slice sketch, and the mutants they catch

.PHONY: sim-unit sim-unit-mutants

UNIT_OUT := $(BUILD)/tests_extra/unit_mutants
UNIT_COMMON := $(addprefix rtl/common/,dcp_hash_pkg.sv dcp_pkg.sv dcp_clock_gate.sv dcp_sram_sp.sv dcp_sram_rf.sv)
UNIT_MODELS := models/ICGx1_ASAP7_75t_L.sv models/fakeram7_128x64.sv models/fakeregfile_128x64.sv
unit_rtl.dcp_cuckoo_tb = $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/slice/cuckoo_sources.f)
unit_rtl.dcp_slice_sketch_tb := rtl/slice/dcp_slice_sketch.sv

# At most three threads, ten minutes a run
UNIT_POPPY := timeout 600 poppy sim --timescale 1ns/1ps --seed 1 --threads 3 --build-threads 3

# One bench, whose top is its file name: $(1) top, $(2) RTL files
unit_run = $(UNIT_POPPY) --top $(1) $(UNIT_MODELS) $(UNIT_COMMON) $(2) tests/unit/$(1).sv

unit_seconds = $$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }")

# Run a bench on the checkout and pass on exit 0 with its closing PASS: $(1) top
unit_checkout = start=$$EPOCHREALTIME; echo "sim-unit: $(1)"; \
  $(call unit_run,$(1),$(unit_rtl.$(1))) 2>&1 | tee $(UNIT_OUT)/rtl/$(1).log | sed -u 's/^/  /'; \
  status=$${PIPESTATUS[0]}; \
  if [ $$status -eq 0 ] && grep -q "^PASS$$" $(UNIT_OUT)/rtl/$(1).log; then \
    echo "sim-unit: $(1): pass in $(unit_seconds) s"; \
  else echo "sim-unit: $(1): FAIL (exit $$status) in $(unit_seconds) s, see $(UNIT_OUT)/rtl/$(1).log"; false; fi

sim-unit:
	@rm -rf $(UNIT_OUT)/rtl && mkdir -p $(UNIT_OUT)/rtl
	@failed=0; \
	  { $(call unit_checkout,dcp_cuckoo_tb); } || failed=$$((failed + 1)); \
	  { $(call unit_checkout,dcp_slice_sketch_tb); } || failed=$$((failed + 1)); \
	  echo "sim-unit: $$((2 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# Mutants of the sign-off's mutation run that the top-level bench misses: file, edit, bench, the message that must stop it
UNIT_MUTANTS := cuckoo-gate-scan-en sketch-mixed-27 engine-kicks-bit-1

unit_file.cuckoo-gate-scan-en := rtl/slice/dcp_cuckoo.sv
unit_edit.cuckoo-gate-scan-en := /dcp_sram_sp u_way1_bank1 (/,/);/s/(scan_en)/(~scan_en)/
unit_bench.cuckoo-gate-scan-en := dcp_cuckoo_tb
unit_expect.cuckoo-gate-scan-en := way 1 bank 1: gated clock rose with its enable and scan_en low

unit_file.sketch-mixed-27 := rtl/slice/dcp_slice_sketch.sv
unit_edit.sketch-mixed-27 := s/k3_rank <= rank_of(mixed\[63:22\]);/k3_rank <= rank_of({mixed[63:28], 1'b0, mixed[26:22]});/
unit_bench.sketch-mixed-27 := dcp_slice_sketch_tb
unit_expect.sketch-mixed-27 := mix [0-9a-f]+: rank [0-9]+, expected 37

unit_file.engine-kicks-bit-1 := rtl/slice/dcp_cuckoo_engine.sv
unit_edit.engine-kicks-bit-1 := s/entry_kicks <= entry_kicks + 1'b1;/entry_kicks <= (entry_kicks + 1'b1) ^ KICK_BITS'(2);/
unit_bench.engine-kicks-bit-1 := dcp_cuckoo_tb
unit_expect.engine-kicks-bit-1 := entry [0-9a-f]+: kick count [0-9]+ after [0-9]+ swaps

# Copy, edit and run one mutant, which passes only when its bench fails with the message: $(1) mutant
# The edit must change exactly one line, and a run stopped by the timeout counts as missed.
unit_copy = $(UNIT_OUT)/$(1)/$(notdir $(unit_file.$(1)))
unit_log = $(UNIT_OUT)/$(1)/$(unit_bench.$(1)).log
unit_mutant = mkdir -p $(UNIT_OUT)/$(1); start=$$EPOCHREALTIME; \
  sed -e "$(unit_edit.$(1))" $(unit_file.$(1)) > $(unit_copy); \
  changed=$$(diff $(unit_file.$(1)) $(unit_copy) | grep -c "^>"); \
  if [ $$changed -ne 1 ]; then \
    echo "unit-mutants: FAIL  $(1): the edit changed $$changed lines of $(unit_file.$(1)), not one"; echo "fail $(1)" >> $(UNIT_OUT)/verdicts.txt; \
  else \
    $(call unit_run,$(unit_bench.$(1)),$(patsubst $(unit_file.$(1)),$(unit_copy),$(unit_rtl.$(unit_bench.$(1))))) > $(unit_log) 2>&1; \
    status=$$?; message=$$(grep -m 1 -E "$(unit_expect.$(1))" $(unit_log)); \
    if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ -n "$$message" ]; then \
      echo "unit-mutants: PASS  $(1) caught: $$message ($(unit_bench.$(1)), exit $$status, $(unit_seconds) s)"; echo "pass $(1)" >> $(UNIT_OUT)/verdicts.txt; \
    else \
      echo "unit-mutants: FAIL  $(1) missed: $(unit_bench.$(1)) exit $$status and no line matching '$(unit_expect.$(1))', see $(unit_log)"; \
      echo "fail $(1)" >> $(UNIT_OUT)/verdicts.txt; fi; fi

sim-unit-mutants: sim-unit
	@rm -rf $(addprefix $(UNIT_OUT)/,$(UNIT_MUTANTS) verdicts.txt)
	@echo "sim-unit-mutants: $(words $(UNIT_MUTANTS)) mutants in $(UNIT_OUT)"
	@$(call unit_mutant,cuckoo-gate-scan-en)
	@$(call unit_mutant,sketch-mixed-27)
	@$(call unit_mutant,engine-kicks-bit-1)
	@caught=$$(grep -c "^pass " $(UNIT_OUT)/verdicts.txt 2>/dev/null); \
	  echo "unit-mutants: $${caught:-0} of $(words $(UNIT_MUTANTS)) caught"; [ "$${caught:-0}" -eq $(words $(UNIT_MUTANTS)) ]
