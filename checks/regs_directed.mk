# the register block alone, on cases that the top's ports reach seldom or
# never: a lane access whose memory test runs in only part of the access,
# counters loaded below each carry, and the lane strobes across resets.
# Included after checks.mk, which gives CHECKS, CHECK_TESTS, KIT_MODELS and
# check_simulation
REGS_DIRECTED_RTL ?= rtl/rmx_pkg.sv rtl/rmx_icg.sv rtl/rmx_regs.sv
REGS_DIRECTED_BENCH := $(CHECK_TESTS)/rmx_regs_directed_tb.sv
REGS_DIRECTED_RESULTS := lane strobes after reset,lane refused at the end of a memory test,counters carry and wrap

.PHONY: check-regs-directed check-regs-directed-faults

checks: check-regs-directed
check-cases: check-regs-directed-faults

check-regs-directed:
	$(call check_simulation,$(CHECKS)/regs_directed,$(REGS_DIRECTED_RTL) $(REGS_DIRECTED_BENCH),rmx_regs_directed_tb,$(KIT_MODELS),,,$(REGS_DIRECTED_RESULTS),simulate)

# faults planted in a copy of the register block, each a sed script that
# must change it, and each must fail the result line named for it while every
# other line passes. They are sign-off's three surviving mutants of the top in
# this block. The lane strobes have no stated value outside a request, and
# the lanes read cfg_write only with cfg_req, so the reset fault is judged
# against the block's own reset values and cannot be seen at the top's ports
REGS_DIRECTED_FAULTS := $(sort $(basename $(notdir $(wildcard tests/cases/regs_mutants/*.sed))))
REGS_DIRECTED_FAULT_CASES := $(CHECKS)/regs_directed_faults
REGS_DIRECTED_FAULT_RESULT.lane_a_refusal_unseen := lane refused at the end of a memory test
REGS_DIRECTED_FAULT_RESULT.counter_5_bit_23_stuck := counters carry and wrap
REGS_DIRECTED_FAULT_RESULT.lane_a_write_reset_high := lane strobes after reset

define regs_directed_fault
	@copy=$(REGS_DIRECTED_FAULT_CASES)/$(1)/rmx_regs.sv; log=$(REGS_DIRECTED_FAULT_CASES)/$(1).log; \
	  failing="$(REGS_DIRECTED_FAULT_RESULT.$(1))"; \
	  test -n "$$failing" || { echo "FAIL  register block fault $(1): no result line is named for it"; exit 1; }; \
	  mkdir -p $(REGS_DIRECTED_FAULT_CASES)/$(1); \
	  sed -f tests/cases/regs_mutants/$(1).sed rtl/rmx_regs.sv > $$copy || exit 1; \
	  if cmp -s rtl/rmx_regs.sv $$copy; then echo "FAIL  register block fault $(1): the fault changes nothing"; exit 1; fi; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-regs-directed CHECKS=$(REGS_DIRECTED_FAULT_CASES)/$(1) \
	      REGS_DIRECTED_RTL="$(filter-out rtl/rmx_regs.sv,$(REGS_DIRECTED_RTL)) $$copy" > $$log 2>&1; then \
	    echo "FAIL  register block fault $(1): the check passed (log $$log)"; exit 1; fi; \
	  if grep -q '^FAIL  simulation: ' $$log; then echo "FAIL  register block fault $(1): the simulation failed (log $$log)"; exit 1; fi; \
	  results="$(REGS_DIRECTED_RESULTS)"; IFS=,; for name in $$results; do \
	    verdict=PASS; test "$$name" != "$$failing" || verdict=FAIL; \
	    grep -q "^$$verdict  $$name: " $$log || { echo "FAIL  register block fault $(1): '$$name' did not $$verdict (log $$log)"; exit 1; }; \
	  done; \
	  grep -m 1 "^FAIL  $$failing: " $$log | cut -c 1-300 | sed "s/^/$(1): /"

endef

check-regs-directed-faults:
	@test -n "$(REGS_DIRECTED_FAULTS)" || { echo "FAIL  register block faults: no fault in tests/cases/regs_mutants"; exit 1; }
	$(foreach fault,$(REGS_DIRECTED_FAULTS),$(call regs_directed_fault,$(fault)))
	@echo "PASS  register block faults: $(words $(REGS_DIRECTED_FAULTS)) planted faults each failed its own result line and no other"
