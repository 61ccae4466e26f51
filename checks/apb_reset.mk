# the APB bridge alone, twice, with a reset whose copies reach one bridge just
# before a capturing edge and the other just after it, and the second given
# part of the first's loaded registers; included after checks.mk, and once
# only, because the case reads it again beside the makefile
ifndef APB_RESET_MK
APB_RESET_MK := 1

APB_RESET_RTL ?= rtl/rmx_sync.sv rtl/rmx_reset_sync.sv rtl/rmx_spare_enable.sv rtl/rmx_apb.sv
APB_RESET_BENCH := $(CHECK_TESTS)/rmx_apb_reset_tb.sv
APB_RESET_RESULTS := write without a reset,read without a reset,presetn during a write at zero delay,rst_n during a read at zero delay,presetn during a write with late arrival,rst_n during a read with late arrival,late arrival emulated

.PHONY: check-apb-reset check-apb-reset-cases

checks: check-apb-reset
check-cases: check-apb-reset-cases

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

endif
