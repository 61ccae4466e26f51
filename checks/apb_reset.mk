# the APB bridge alone, twice, with a reset whose copies reach one bridge just
# before a capturing edge and the other just after it, and the second given
# part of the first's loaded registers; included after checks.mk, and once
# only, because the case reads it again beside the makefile
ifndef APB_RESET_MK
APB_RESET_MK := 1

APB_RESET_RTL ?= rtl/rmx_sync.sv rtl/rmx_reset_sync.sv rtl/rmx_spare_enable.sv rtl/rmx_apb.sv
APB_RESET_BENCH := $(CHECK_TESTS)/rmx_apb_reset_tb.sv
APB_RESET_RESULTS := write without a reset,read without a reset,presetn during a write at zero delay,rst_n during a read at zero delay,presetn during a write with late arrival,rst_n during a read with late arrival,late arrival emulated,presetn clears the held access,no command once presetn reaches clk

.PHONY: check-apb-reset check-apb-reset-cases check-apb-reset-faults

checks: check-apb-reset
check-cases: check-apb-reset-cases check-apb-reset-faults

check-apb-reset:
	$(call check_simulation,$(CHECKS)/apb_reset,$(APB_RESET_RTL) $(APB_RESET_BENCH),rmx_apb_reset_tb,$(KIT_MODELS),,,$(APB_RESET_RESULTS),simulate)

# release 1.5's bridge must fail both resets once the late arrival is
# emulated, and pass them without it, as zero-delay simulation does
APB_RESET_CASES := $(CHECKS)/apb_reset_cases
APB_RESET_CASE_FILES := rtl/rmx_apb.sv

check-apb-reset-cases:
	$(call release_copies_check,$(foreach file,$(APB_RESET_CASE_FILES),$(call release_copy,$(file))),$(APB_RESET_CASES),bridge reset case)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-apb-reset CHECKS=$(APB_RESET_CASES) \
	  APB_RESET_RTL="$(filter-out $(APB_RESET_CASE_FILES),$(APB_RESET_RTL)) $(foreach file,$(APB_RESET_CASE_FILES),$(call release_copy,$(file)))" \
	  > $(APB_RESET_CASES)/log.txt 2>&1
	grep -q '^FAIL  presetn during a write with late arrival: ' $(APB_RESET_CASES)/log.txt
	grep -q '^FAIL  rst_n during a read with late arrival: ' $(APB_RESET_CASES)/log.txt
	grep -q '^PASS  presetn during a write at zero delay: ' $(APB_RESET_CASES)/log.txt
	grep -q '^PASS  rst_n during a read at zero delay: ' $(APB_RESET_CASES)/log.txt
	grep -q '^PASS  late arrival emulated: ' $(APB_RESET_CASES)/log.txt
	! grep -q '^FAIL  simulation: ' $(APB_RESET_CASES)/log.txt
	@grep '^FAIL  ' $(APB_RESET_CASES)/log.txt | cut -c 1-200
	@echo "PASS  bridge reset case: release 1.5's bridge mixes a command at presetn and ends a read with OKAY and wrong data at rst_n"

# faults planted in a copy of the bridge, each a sed script that must change
# it. Each must fail the result line named for it below while every other
# line passes. They are the two survivors of sign-off's mutants of the top in
# the bridge: the held access cleared under the APB reset only while the
# access is active, and the clk side's copy of that reset stuck at 0
APB_RESET_FAULTS := $(sort $(basename $(notdir $(wildcard tests/cases/apb_mutants/*.sed))))
APB_RESET_FAULT_CASES := $(CHECKS)/apb_reset_faults
APB_RESET_FAULT_RESULT.held_access_cleared_while_active := presetn clears the held access
APB_RESET_FAULT_RESULT.apb_reset_unseen := no command once presetn reaches clk

define apb_reset_fault
	@copy=$(APB_RESET_FAULT_CASES)/$(1)/rmx_apb.sv; log=$(APB_RESET_FAULT_CASES)/$(1).log; \
	  failing="$(APB_RESET_FAULT_RESULT.$(1))"; \
	  test -n "$$failing" || { echo "FAIL  bridge fault $(1): no result line is named for it"; exit 1; }; \
	  mkdir -p $(APB_RESET_FAULT_CASES)/$(1); \
	  sed -f tests/cases/apb_mutants/$(1).sed rtl/rmx_apb.sv > $$copy || exit 1; \
	  if cmp -s rtl/rmx_apb.sv $$copy; then echo "FAIL  bridge fault $(1): the fault changes nothing"; exit 1; fi; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-apb-reset CHECKS=$(APB_RESET_FAULT_CASES)/$(1) \
	      APB_RESET_RTL="$(filter-out rtl/rmx_apb.sv,$(APB_RESET_RTL)) $$copy" > $$log 2>&1; then \
	    echo "FAIL  bridge fault $(1): the check passed (log $$log)"; exit 1; fi; \
	  if grep -q '^FAIL  simulation: ' $$log; then echo "FAIL  bridge fault $(1): the simulation failed (log $$log)"; exit 1; fi; \
	  results="$(APB_RESET_RESULTS)"; IFS=,; for name in $$results; do \
	    verdict=PASS; test "$$name" != "$$failing" || verdict=FAIL; \
	    grep -q "^$$verdict  $$name: " $$log || { echo "FAIL  bridge fault $(1): '$$name' did not $$verdict (log $$log)"; exit 1; }; \
	  done; \
	  grep -m 1 "^FAIL  $$failing: " $$log | cut -c 1-300 | sed "s/^/$(1): /"

endef

check-apb-reset-faults:
	@test -n "$(APB_RESET_FAULTS)" || { echo "FAIL  bridge faults: no fault in tests/cases/apb_mutants"; exit 1; }
	$(foreach fault,$(APB_RESET_FAULTS),$(call apb_reset_fault,$(fault)))
	@echo "PASS  bridge faults: $(words $(APB_RESET_FAULTS)) planted faults each failed its own result line and no other"

endif
