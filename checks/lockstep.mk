# the gated rtl against the ungated rtl of the base commit, cycle by cycle,
# under every run of the testbench; included after checks.mk, and once only,
# because the case reads it again beside the makefile
ifndef LOCKSTEP_MK
LOCKSTEP_MK := 1

LOCKSTEP_BASE ?= a244947
LOCKSTEP_BASE_PATCH ?= tests/cases/lockstep_base_release_1_4.patch
LOCKSTEP_RTL ?= $(CHECK_RTL)
LOCKSTEP_BENCH := $(CHECK_TESTS)/rmx_lockstep_tb.sv
LOCKSTEP_OLD := $(CHECKS)/lockstep/base
LOCKSTEP_RUNS := workload remap framing overload join pcr reset_core reset_apb isolate isolate_apb registers memory_fails
LOCKSTEP_TARGETS := $(addprefix lockstep-,$(LOCKSTEP_RUNS))

.PHONY: check-lockstep check-lockstep-cases lockstep-base $(LOCKSTEP_TARGETS)

checks: check-lockstep
check-cases: check-lockstep-cases

check-lockstep: $(LOCKSTEP_TARGETS)

# rtl and sram models of the base commit, every module and package renamed
# with the suffix _base, so that they elaborate beside the current ones. The
# base predates release 1.4's function (the error indicator's drop, STATUS[1]
# and revision 0x02), which its patch adds to the ungated rtl
lockstep-base:
	@git rev-parse --quiet --verify '$(LOCKSTEP_BASE)^{commit}' > /dev/null || \
	  { echo "FAIL  lockstep: base commit $(LOCKSTEP_BASE) is not in this repository"; exit 1; }
	rm -rf $(LOCKSTEP_OLD)
	mkdir -p $(LOCKSTEP_OLD)
	git archive $(LOCKSTEP_BASE) rtl sim/models | tar -x -C $(LOCKSTEP_OLD)
	test -s $(LOCKSTEP_BASE_PATCH) && cd $(LOCKSTEP_OLD) && git apply --verbose $(abspath $(LOCKSTEP_BASE_PATCH)) || \
	  { echo "FAIL  lockstep: $(LOCKSTEP_BASE_PATCH) is missing or does not apply to the base"; exit 1; }
	sed -n 's/^\s*\(module\|package\)\s\+\([A-Za-z_][A-Za-z0-9_]*\).*/\2/p' \
	  $(LOCKSTEP_OLD)/rtl/*.sv $(LOCKSTEP_OLD)/sim/models/*.sv | sort -u > $(LOCKSTEP_OLD)/names.txt
	test -s $(LOCKSTEP_OLD)/names.txt
	NAMES=$$(paste -sd '|' $(LOCKSTEP_OLD)/names.txt) perl -i -pe 's/\b($$ENV{NAMES})\b/$${1}_base/g' \
	  $(LOCKSTEP_OLD)/rtl/*.sv $(LOCKSTEP_OLD)/sim/models/*.sv
	{ grep -l '^\s*package\s' $(LOCKSTEP_OLD)/rtl/*.sv; ls $(LOCKSTEP_OLD)/sim/models/*.sv; \
	  grep -L '^\s*package\s' $(LOCKSTEP_OLD)/rtl/*.sv; } > $(LOCKSTEP_OLD)/files.txt

# one bench run with both designs
$(LOCKSTEP_TARGETS): lockstep-%: lockstep-base
	$(call check_simulation,$(CHECKS)/lockstep/$*,$(LOCKSTEP_RTL) $(BENCH_FILES) $$(cat $(LOCKSTEP_OLD)/files.txt) $(LOCKSTEP_BENCH),oeta_rmx_tb,$(KIT_MODELS),$(CHECK_TESTS),+test=$*,lockstep $*,simulate)

# the slot sample's gate without its reset term: the testbench passes, since
# the sample is loaded before it is used, but the register keeps its value
# through a core reset that misses the sample cycle, where the ungated
# register clears. A reference given only the error indicator's half of
# release 1.4 must differ at the first read of ID, and a base commit or patch
# that is missing must stop the check
LOCKSTEP_CASES := $(CHECKS)/lockstep_cases

check-lockstep-cases:
	@mkdir -p $(LOCKSTEP_CASES)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f checks/lockstep.mk --no-print-directory lockstep-reset_core \
	  CHECKS=$(LOCKSTEP_CASES)/sample_gate_no_reset \
	  LOCKSTEP_RTL="$(filter-out rtl/rmx_time.sv,$(LOCKSTEP_RTL)) tests/cases/rmx_time_sample_gate_no_reset.sv" \
	  > $(LOCKSTEP_CASES)/sample_gate_no_reset.log 2>&1
	grep -q '^FAIL  lockstep reset_core: first difference at cycle [0-9]*: u_time.slot_sample new ' \
	  $(LOCKSTEP_CASES)/sample_gate_no_reset.log
	! grep -q '^FAIL  simulation: ' $(LOCKSTEP_CASES)/sample_gate_no_reset.log
	@grep '^FAIL  lockstep ' $(LOCKSTEP_CASES)/sample_gate_no_reset.log
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f checks/lockstep.mk --no-print-directory lockstep-registers \
	  CHECKS=$(LOCKSTEP_CASES)/indicator_only LOCKSTEP_BASE_PATCH=tests/cases/lockstep_base_indicator_only.patch \
	  > $(LOCKSTEP_CASES)/indicator_only.log 2>&1
	grep -q '^FAIL  lockstep registers: first difference at cycle [0-9]*: u_regs.read_data new 524d5802 old 524d5801' \
	  $(LOCKSTEP_CASES)/indicator_only.log
	! grep -q '^FAIL  simulation: ' $(LOCKSTEP_CASES)/indicator_only.log
	@grep '^FAIL  lockstep ' $(LOCKSTEP_CASES)/indicator_only.log
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f checks/lockstep.mk --no-print-directory lockstep-base \
	  CHECKS=$(LOCKSTEP_CASES)/base_missing LOCKSTEP_BASE=0000000000000000000000000000000000000000 \
	  > $(LOCKSTEP_CASES)/base_missing.log 2>&1
	grep -q '^FAIL  lockstep: base commit 0000000000000000000000000000000000000000 is not in this repository' \
	  $(LOCKSTEP_CASES)/base_missing.log
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f checks/lockstep.mk --no-print-directory lockstep-base \
	  CHECKS=$(LOCKSTEP_CASES)/patch_missing LOCKSTEP_BASE_PATCH=tests/cases/lockstep_base_absent.patch \
	  > $(LOCKSTEP_CASES)/patch_missing.log 2>&1
	grep -q '^FAIL  lockstep: tests/cases/lockstep_base_absent.patch is missing or does not apply to the base' \
	  $(LOCKSTEP_CASES)/patch_missing.log
	@echo "PASS  lockstep cases: the slot sample's gate without its reset, a reference without STATUS[1] and ID 0x02, and a missing base commit and patch failed as they must"

endif
