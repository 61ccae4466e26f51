# every configuration register of both lanes read back after each lane's
# memory test, on the rtl and on the routed netlists with the partition
# inside the top; included after checks.mk, and once only, because the case
# reads it again beside the makefile
ifndef CONFIG_RESET_MK
CONFIG_RESET_MK := 1

CONFIG_RESET_RTL ?= $(CHECK_RTL)
CONFIG_RESET_TOP ?= $(TOP)/final/final.v
CONFIG_RESET_LANE ?= $(LANE)/final/final.v
CONFIG_RESET_BENCH := $(CHECK_TESTS)/rmx_config_reset_tb.sv
CONFIG_RESET_SEED ?= 1
CONFIG_RESET_RESULTS := register access,key reset values,configure,lane A test readback,lane B test readback,memory test status

.PHONY: check-config-reset check-config-reset-rtl check-config-reset-routed check-config-reset-cases

checks: check-config-reset
check-cases: check-config-reset-cases

check-config-reset: check-config-reset-rtl check-config-reset-routed

check-config-reset-rtl:
	$(call check_simulation,$(CHECKS)/config_reset/rtl,$(CONFIG_RESET_RTL) $(REVISION_PACKAGE) $(CONFIG_RESET_BENCH),rmx_config_reset_tb,$(KIT_MODELS),,+seed=$(CONFIG_RESET_SEED) +revision=$(CHECK_REVISION),$(CONFIG_RESET_RESULTS),simulate)

check-config-reset-routed: $(GATE_MODELS)
	$(call check_simulation,$(CHECKS)/config_reset/routed,$(CHECK_PACKAGE) $(SRAM_MODELS) $(CONFIG_RESET_LANE) $(CONFIG_RESET_TOP) $(REVISION_PACKAGE) $(CONFIG_RESET_BENCH),rmx_config_reset_tb,$(GATE_MODELS),,+seed=$(CONFIG_RESET_SEED) +revision=$(CHECK_REVISION),$(CONFIG_RESET_RESULTS),simulate_gates)

# bad inputs that keep the lane's configuration through a memory test: the
# CAM and clock model reset by the domain reset alone, and the clock model's
# register gates opened by their loads alone, so that the lane reset never
# reaches the gated flops; each case names the file that it replaces and the
# copy that replaces it
CONFIG_RESET_CASE_reset_domain_only := rtl/rmx_lane.sv tests/cases/rmx_lane_reset_domain_only.sv
CONFIG_RESET_CASE_gate_no_reset := rtl/rmx_clock_model.sv tests/cases/rmx_clock_model_gate_no_reset.sv
CONFIG_RESET_CASES := $(CHECKS)/config_reset_cases

define config_reset_case
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f checks/config_reset.mk --no-print-directory check-config-reset-rtl \
	  CHECKS=$(CONFIG_RESET_CASES)/$(1) \
	  CONFIG_RESET_RTL="$(filter-out $(word 1,$(CONFIG_RESET_CASE_$(1))),$(CONFIG_RESET_RTL)) $(word 2,$(CONFIG_RESET_CASE_$(1)))" \
	  > $(CONFIG_RESET_CASES)/$(1).log 2>&1
	grep -q '^FAIL  lane A test readback: ' $(CONFIG_RESET_CASES)/$(1).log
	grep -q '^FAIL  lane B test readback: ' $(CONFIG_RESET_CASES)/$(1).log
	grep -q '^PASS  configure: ' $(CONFIG_RESET_CASES)/$(1).log
	! grep -q '^FAIL  simulation: ' $(CONFIG_RESET_CASES)/$(1).log
	@grep '^FAIL  lane [AB] test readback: ' $(CONFIG_RESET_CASES)/$(1).log
endef

check-config-reset-cases:
	@mkdir -p $(CONFIG_RESET_CASES)
	$(call config_reset_case,reset_domain_only)
	$(call config_reset_case,gate_no_reset)
	@echo "PASS  configuration reset cases: the readbacks of both failed as they must"

endif
