# memory test of each lane through CTRL and STATUS, on the rtl and on the
# routed netlists with the partition inside the top; included after
# checks.mk, and once only, because the cases read it again beside the
# makefile
ifndef MBIST_MK
MBIST_MK := 1

MBIST_RTL ?= $(CHECK_RTL)
MBIST_TOP ?= $(TOP)/final/final.v
MBIST_LANE ?= $(LANE)/final/final.v
MBIST_BENCH := tests/rmx_mbist_tb.sv
MBIST_RESULTS := register access,lane A memory test,lane B memory test,status at the end

# planted faults, one macro of each kind in each lane: part of the instance
# path, word, bit and stuck value
MBIST_FAULTS := a_cam a_clock a_descriptor a_buffer b_cam b_clock b_descriptor b_buffer
MBIST_FAULT_a_cam := u_lane_a.u_cam.u_result 63 20 1
MBIST_FAULT_a_clock := u_lane_a.u_clock_model.u_state 127 63 0
MBIST_FAULT_a_descriptor := u_lane_a.u_queue.u_descriptor 0 0 1
MBIST_FAULT_a_buffer := u_lane_a.u_queue.g_bank[2].u_buffer 128 127 0
MBIST_FAULT_b_cam := u_lane_b.u_cam.u_result 5 0 0
MBIST_FAULT_b_clock := u_lane_b.u_clock_model.u_state 64 31 1
MBIST_FAULT_b_descriptor := u_lane_b.u_queue.u_descriptor 255 63 0
MBIST_FAULT_b_buffer := u_lane_b.u_queue.g_bank[1].u_buffer 200 64 1

# the lane whose test must fail follows from the run's name, unless
# MBIST_EXPECT gives it
mbist_expect = $(or $(MBIST_EXPECT),$(if $(MBIST_FAULT_$(1)),$(firstword $(subst _, ,$(1))),none))
mbist_plusargs = +expect_fail=$(call mbist_expect,$(1)) $(if $(MBIST_FAULT_$(1)),+define+RMX_STUCK_BIT \
  '+stuck_macro=$(word 1,$(MBIST_FAULT_$(1)))' +stuck_address=$(word 2,$(MBIST_FAULT_$(1))) \
  +stuck_bit=$(word 3,$(MBIST_FAULT_$(1))) +stuck_value=$(word 4,$(MBIST_FAULT_$(1))))
mbist_results = $(MBIST_RESULTS)$(if $(MBIST_FAULT_$(1)),$(comma)stuck bit planted)

MBIST_RUNS := clean $(MBIST_FAULTS)
MBIST_RTL_RUNS := $(addprefix mbist-rtl-,$(MBIST_RUNS))
MBIST_ROUTED_RUNS := $(addprefix mbist-routed-,$(MBIST_RUNS))

.PHONY: check-mbist check-mbist-rtl check-mbist-routed check-mbist-cases $(MBIST_RTL_RUNS) $(MBIST_ROUTED_RUNS)

checks: check-mbist
check-cases: check-mbist-cases

check-mbist: check-mbist-rtl check-mbist-routed
check-mbist-rtl: $(MBIST_RTL_RUNS)
check-mbist-routed: $(MBIST_ROUTED_RUNS)

$(MBIST_RTL_RUNS): mbist-rtl-%:
	$(call check_simulation,$(CHECKS)/mbist/rtl/$*,$(MBIST_RTL) $(MBIST_BENCH),rmx_mbist_tb,$(KIT_MODELS),,$(call mbist_plusargs,$*),$(call mbist_results,$*),simulate)

$(MBIST_ROUTED_RUNS): mbist-routed-%: $(GATE_MODELS)
	$(call check_simulation,$(CHECKS)/mbist/routed/$*,rtl/rmx_pkg.sv $(SRAM_MODELS) $(MBIST_LANE) $(MBIST_TOP) $(MBIST_BENCH),rmx_mbist_tb,$(GATE_MODELS),,$(call mbist_plusargs,$*),$(call mbist_results,$*),simulate_gates)

# each case must fail, and with the result line that its fault demands: a
# planted fault where a pass is expected, a memory test that never compares,
# and a fault whose path names no macro, so that its result line is missing
MBIST_CASES := $(CHECKS)/mbist_cases
mbist_case = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f checks/mbist.mk --no-print-directory $(2) \
  CHECKS=$(MBIST_CASES)/$(1) $(3) > $(MBIST_CASES)/$(1).log 2>&1

check-mbist-cases:
	@mkdir -p $(MBIST_CASES)
	! $(call mbist_case,fault_unexpected,mbist-rtl-a_buffer,MBIST_EXPECT=none)
	grep -q '^FAIL  lane A memory test: failed, expected to pass' $(MBIST_CASES)/fault_unexpected.log
	! $(call mbist_case,fail_lost,mbist-rtl-b_descriptor,MBIST_RTL="$(filter-out rtl/rmx_mbist.sv,$(MBIST_RTL)) tests/cases/mbist_fail_lost.sv")
	grep -q '^FAIL  lane B memory test: passed, expected to fail' $(MBIST_CASES)/fail_lost.log
	! $(call mbist_case,fault_nowhere,mbist-rtl-a_cam,MBIST_EXPECT=none MBIST_FAULT_a_cam="u_lane_c.u_cam.u_result 63 20 1")
	grep -q "^FAIL  simulation: 0 result lines 'stuck bit planted', expected one" $(MBIST_CASES)/fault_nowhere.log
	@echo "PASS  memory test cases: 3 bad inputs failed as they must"

endif
