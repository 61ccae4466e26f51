# rst_n pulses with no clk edge inside, and pulses that hold one, each with
# no traffic, with one-beat packets on both links until the pulse, and with
# those and a packet waiting for tready after it; included after checks.mk,
# and once only, because the case reads it again beside the makefile
ifndef SHORT_RESET_MK
SHORT_RESET_MK := 1

SHORT_RESET_RTL ?= $(CHECK_RTL)
SHORT_RESET_BENCH := $(CHECK_TESTS)/rmx_packet_pkg.sv $(CHECK_TESTS)/rmx_short_reset_tb.sv
SHORT_RESET_SHORT := tready after short resets,first beat after short resets,counters after short resets,packets after short resets,tx_tvalid after short resets
SHORT_RESET_CONTROL := tready after control resets,first beat after control resets,counters after control resets,packets after control resets,tx_tvalid after control resets
SHORT_RESET_RESULTS := $(SHORT_RESET_SHORT),$(SHORT_RESET_CONTROL)

.PHONY: check-short-reset check-short-reset-cases

checks: check-short-reset
check-cases: check-short-reset-cases

check-short-reset:
	$(call check_simulation,$(CHECKS)/short_reset,$(SHORT_RESET_RTL) $(SHORT_RESET_BENCH),rmx_short_reset_tb,$(KIT_MODELS),,,$(SHORT_RESET_RESULTS),simulate)

# release 1.5's core reset and top must fail the short pulses on tready, on
# the first beat after them and on the counters, and pass the controls
SHORT_RESET_CASES := $(CHECKS)/short_reset_cases
SHORT_RESET_CASE_FILES := rtl/rmx_reset_sync.sv rtl/oeta_rmx.sv

check-short-reset-cases:
	$(call release_copies_check,$(foreach file,$(SHORT_RESET_CASE_FILES),$(call release_copy,$(file))),$(SHORT_RESET_CASES),short reset case)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-short-reset CHECKS=$(SHORT_RESET_CASES) \
	  SHORT_RESET_RTL="$(filter-out $(SHORT_RESET_CASE_FILES),$(SHORT_RESET_RTL)) $(foreach file,$(SHORT_RESET_CASE_FILES),$(call release_copy,$(file)))" \
	  > $(SHORT_RESET_CASES)/log.txt 2>&1
	grep -q '^FAIL  tready after short resets: ' $(SHORT_RESET_CASES)/log.txt
	grep -q '^FAIL  first beat after short resets: ' $(SHORT_RESET_CASES)/log.txt
	grep -q '^FAIL  counters after short resets: ' $(SHORT_RESET_CASES)/log.txt
	grep -q '^PASS  tready after control resets: ' $(SHORT_RESET_CASES)/log.txt
	grep -q '^PASS  first beat after control resets: ' $(SHORT_RESET_CASES)/log.txt
	grep -q '^PASS  counters after control resets: ' $(SHORT_RESET_CASES)/log.txt
	! grep -q '^FAIL  simulation: ' $(SHORT_RESET_CASES)/log.txt
	@grep '^FAIL  ' $(SHORT_RESET_CASES)/log.txt | cut -c 1-200
	@echo "PASS  short reset case: release 1.5's core reset fails tready, the first beat and the counters after pulses with no clk edge"

endif
