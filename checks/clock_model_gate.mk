# the clock model alone, with the gate of its error and divisor registers
# judged at its output against the slot cycle in which they load; included
# after checks.mk, and once only, because the case reads it again beside
# the makefile
ifndef CLOCK_MODEL_GATE_MK
CLOCK_MODEL_GATE_MK := 1

CLOCK_MODEL_GATE_RTL ?= rtl/rmx_pkg.sv sim/models/fakeram7_128x64.sv rtl/rmx_icg.sv rtl/rmx_sram_128x64.sv rtl/rmx_clock_model.sv
CLOCK_MODEL_GATE_BENCH := $(CHECK_TESTS)/rmx_clock_model_gate_tb.sv
CLOCK_MODEL_GATE_RESULTS := error gate in reset,error gate in slot cycle 4,error gate in other cycles

.PHONY: check-clock-model-gate check-clock-model-gate-faults

checks: check-clock-model-gate
check-cases: check-clock-model-gate-faults

check-clock-model-gate:
	$(call check_simulation,$(CHECKS)/clock_model_gate,$(CLOCK_MODEL_GATE_RTL) $(CLOCK_MODEL_GATE_BENCH),rmx_clock_model_gate_tb,$(KIT_MODELS),,,$(CLOCK_MODEL_GATE_RESULTS),simulate)

# faults planted in a copy of the clock model, each a sed script that must
# change it. Each must fail the result line named for it below while every
# other line passes. The open gate is sign-off's survivor of the partition,
# which loads the same values; the gate without the lane reset shows that
# the reset line can fail
CLOCK_MODEL_GATE_FAULTS := $(sort $(basename $(notdir $(wildcard tests/cases/clock_model_gate/*.sed))))
CLOCK_MODEL_GATE_FAULT_CASES := $(CHECKS)/clock_model_gate_faults
CLOCK_MODEL_GATE_FAULT_RESULT.error_gate_open := error gate in other cycles
CLOCK_MODEL_GATE_FAULT_RESULT.error_gate_without_reset := error gate in reset

define clock_model_gate_fault
	@copy=$(CLOCK_MODEL_GATE_FAULT_CASES)/$(1)/rmx_clock_model.sv; log=$(CLOCK_MODEL_GATE_FAULT_CASES)/$(1).log; \
	  failing="$(CLOCK_MODEL_GATE_FAULT_RESULT.$(1))"; \
	  test -n "$$failing" || { echo "FAIL  clock model gate fault $(1): no result line is named for it"; exit 1; }; \
	  mkdir -p $(CLOCK_MODEL_GATE_FAULT_CASES)/$(1); \
	  sed -f tests/cases/clock_model_gate/$(1).sed rtl/rmx_clock_model.sv > $$copy || exit 1; \
	  if cmp -s rtl/rmx_clock_model.sv $$copy; then echo "FAIL  clock model gate fault $(1): the fault changes nothing"; exit 1; fi; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-clock-model-gate CHECKS=$(CLOCK_MODEL_GATE_FAULT_CASES)/$(1) \
	      CLOCK_MODEL_GATE_RTL="$(filter-out rtl/rmx_clock_model.sv,$(CLOCK_MODEL_GATE_RTL)) $$copy" > $$log 2>&1; then \
	    echo "FAIL  clock model gate fault $(1): the check passed (log $$log)"; exit 1; fi; \
	  if grep -q '^FAIL  simulation: ' $$log; then echo "FAIL  clock model gate fault $(1): the simulation failed (log $$log)"; exit 1; fi; \
	  results="$(CLOCK_MODEL_GATE_RESULTS)"; IFS=,; for name in $$results; do \
	    verdict=PASS; test "$$name" != "$$failing" || verdict=FAIL; \
	    grep -q "^$$verdict  $$name: " $$log || { echo "FAIL  clock model gate fault $(1): '$$name' did not $$verdict (log $$log)"; exit 1; }; \
	  done; \
	  grep -m 1 "^FAIL  $$failing: " $$log | cut -c 1-300 | sed "s/^/$(1): /"

endef

check-clock-model-gate-faults:
	@test -n "$(CLOCK_MODEL_GATE_FAULTS)" || { echo "FAIL  clock model gate faults: no fault in tests/cases/clock_model_gate"; exit 1; }
	$(foreach fault,$(CLOCK_MODEL_GATE_FAULTS),$(call clock_model_gate_fault,$(fault)))
	@echo "PASS  clock model gate faults: $(words $(CLOCK_MODEL_GATE_FAULTS)) planted faults each failed its own result line and no other"

endif
