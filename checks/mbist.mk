# memory test of each lane through CTRL and STATUS, on the rtl and on the
# routed netlists with the partition inside the top; included after
# checks.mk, and once only, because the cases read it again beside the
# makefile
ifndef MBIST_MK
MBIST_MK := 1

MBIST_RTL ?= $(CHECK_RTL)
MBIST_TOP ?= $(TOP)/final/final.v
MBIST_LANE ?= $(LANE)/final/final.v
MBIST_BENCH := $(CHECK_TESTS)/rmx_mbist_tb.sv
MBIST_RESULTS := register access,lane A memory test,lane B memory test,status at the end,march order in lane A,march order in lane B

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

# MEMORY FAILS has one bit for each SRAM of the lane. A fault is planted in
# each of the fourteen SRAMs in turn, the bench is given the bit that it must
# set, and the register's result lines are judged. Each of those runs then
# switches its fault off and tests the failing lane again, and the start of
# that test must clear the bit.
MBIST_MAP_FAULTS := $(foreach lane,a b,$(lane)_cam $(lane)_clock $(lane)_descriptor $(lane)_bank0 $(lane)_bank1 \
  $(lane)_bank2 $(lane)_bank3)
MBIST_MAP_RESULTS := memory fails during lane A test,memory fails after lane A test,memory fails during lane B test,memory fails after lane B test
MBIST_RETEST_RESULT := memory fails cleared at the next start
MBIST_FAULT_a_bank0 := u_lane_a.u_queue.g_bank[0].u_buffer 0 0 1
MBIST_FAULT_a_bank1 := u_lane_a.u_queue.g_bank[1].u_buffer 255 127 0
MBIST_FAULT_a_bank2 := u_lane_a.u_queue.g_bank[2].u_buffer 128 127 0
MBIST_FAULT_a_bank3 := u_lane_a.u_queue.g_bank[3].u_buffer 77 31 1
MBIST_FAULT_b_bank0 := u_lane_b.u_queue.g_bank[0].u_buffer 31 96 0
MBIST_FAULT_b_bank1 := u_lane_b.u_queue.g_bank[1].u_buffer 200 64 1
MBIST_FAULT_b_bank2 := u_lane_b.u_queue.g_bank[2].u_buffer 1 1 1
MBIST_FAULT_b_bank3 := u_lane_b.u_queue.g_bank[3].u_buffer 254 126 0

# the bit of MEMORY FAILS that each fault sets
MBIST_MAP_BITS := cam:0 clock:1 descriptor:2 bank0:3 bank1:4 bank2:5 bank3:6
$(foreach lane,a b,$(foreach pair,$(MBIST_MAP_BITS),$(eval MBIST_BIT_$(lane)_$(word 1,$(subst :, ,$(pair))) := $(word 2,$(subst :, ,$(pair))))))

MBIST_FAULTS := $(MBIST_MAP_FAULTS)
MBIST_RESULTS := $(MBIST_RESULTS),$(MBIST_MAP_RESULTS)

# the lane whose test must fail follows from the run's name, unless
# MBIST_EXPECT gives it
mbist_expect = $(or $(MBIST_EXPECT),$(if $(MBIST_FAULT_$(1)),$(firstword $(subst _, ,$(1))),none))
mbist_plusargs = +revision=$(CHECK_REVISION) +expect_fail=$(call mbist_expect,$(1)) $(if $(MBIST_FAULT_$(1)),+define+RMX_STUCK_BIT \
  '+stuck_macro=$(word 1,$(MBIST_FAULT_$(1)))' +stuck_address=$(word 2,$(MBIST_FAULT_$(1))) \
  +stuck_bit=$(word 3,$(MBIST_FAULT_$(1))) +stuck_value=$(word 4,$(MBIST_FAULT_$(1)))) \
  $(if $(MBIST_BIT_$(1)),+fail_bit=$(MBIST_BIT_$(1))) $(if $(MBIST_FAULT_$(1)),+retest)
mbist_results = $(MBIST_RESULTS)$(if $(MBIST_FAULT_$(1)),$(comma)stuck bit planted$(comma)$(MBIST_RETEST_RESULT))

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
	$(call check_simulation,$(CHECKS)/mbist/rtl/$*,$(MBIST_RTL) $(REVISION_PACKAGE) $(MBIST_BENCH),rmx_mbist_tb,$(KIT_MODELS),,$(call mbist_plusargs,$*),$(call mbist_results,$*),simulate)

$(MBIST_ROUTED_RUNS): mbist-routed-%: $(GATE_MODELS)
	$(call check_simulation,$(CHECKS)/mbist/routed/$*,$(CHECK_PACKAGE) $(SRAM_MODELS) $(MBIST_LANE) $(MBIST_TOP) $(REVISION_PACKAGE) $(MBIST_BENCH),rmx_mbist_tb,$(GATE_MODELS),,$(call mbist_plusargs,$*),$(call mbist_results,$*),simulate_gates)

# each case must fail, and with the result line that its fault demands: a
# planted fault where a pass is expected, a fault whose path names no macro,
# so that its result line is missing, a map with the bits of buffer banks 0
# and 1 exchanged, and a map cleared by reset alone and not at the start of a
# test
MBIST_CASES := $(CHECKS)/mbist_cases
mbist_case = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f checks/mbist.mk --no-print-directory $(2) \
  CHECKS=$(MBIST_CASES)/$(1) $(3) > $(MBIST_CASES)/$(1).log 2>&1

check-mbist-cases:
	@mkdir -p $(MBIST_CASES)
	! $(call mbist_case,fault_unexpected,mbist-rtl-a_bank2,MBIST_EXPECT=none)
	grep -q '^FAIL  lane A memory test: failed, expected to pass' $(MBIST_CASES)/fault_unexpected.log
	! $(call mbist_case,fault_nowhere,mbist-rtl-a_cam,MBIST_EXPECT=none MBIST_FAULT_a_cam="u_lane_c.u_cam.u_result 63 20 1")
	grep -q "^FAIL  simulation: 0 result lines 'stuck bit planted', expected one" $(MBIST_CASES)/fault_nowhere.log
	! $(call mbist_case,map_swapped,mbist-rtl-a_bank0,MBIST_RTL="$(filter-out %/rmx_mbist.sv,$(MBIST_RTL)) tests/cases/rmx_mbist_map_swapped.sv")
	grep -q '^FAIL  memory fails after lane A test: A 0x00000010, B 0x00000000, expected A 0x00000008' $(MBIST_CASES)/map_swapped.log
	! $(call mbist_case,map_kept,mbist-rtl-b_clock,MBIST_RTL="$(filter-out %/rmx_mbist.sv,$(MBIST_RTL)) tests/cases/rmx_mbist_map_kept.sv")
	grep -q '^FAIL  memory fails cleared at the next start: lane B 0x00000002 before its second test, expected 0x00000002; after it A 0x00000000, B 0x00000002;' $(MBIST_CASES)/map_kept.log
	@echo "PASS  memory test cases: 4 bad inputs failed as they must"


# faults planted in a copy of one SRAM wrapper, each a sed script that must
# change it. The clean run with the copy must fail the result line named for
# the fault while every other line passes. The fault is sign-off's survivor
# of the partition that visits lane B's CAM results in another order, which
# the memory test's verdict alone cannot see
MARCH_FAULTS := $(sort $(basename $(notdir $(wildcard tests/cases/march_order/*.sed))))
MARCH_FAULT_CASES := $(CHECKS)/march_order_faults
MARCH_FAULT_FILE.cam_result_address_bit1 := rtl/rmx_sram_64x21.sv
MARCH_FAULT_RESULT.cam_result_address_bit1 := march order in lane B

define march_fault
	@file=$(MARCH_FAULT_FILE.$(1)); failing="$(MARCH_FAULT_RESULT.$(1))"; \
	  copy=$(MARCH_FAULT_CASES)/$(1)/$$(basename $$file); log=$(MARCH_FAULT_CASES)/$(1).log; \
	  test -n "$$file" -a -n "$$failing" || { echo "FAIL  march order fault $(1): no file or result line is named for it"; exit 1; }; \
	  mkdir -p $(MARCH_FAULT_CASES)/$(1); \
	  sed -f tests/cases/march_order/$(1).sed $$file > $$copy || exit 1; \
	  if cmp -s $$file $$copy; then echo "FAIL  march order fault $(1): the fault changes nothing"; exit 1; fi; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f checks/mbist.mk --no-print-directory mbist-rtl-clean \
	      CHECKS=$(MARCH_FAULT_CASES)/$(1) MBIST_RTL="$(filter-out $(MARCH_FAULT_FILE.$(1)),$(MBIST_RTL)) $$copy" > $$log 2>&1; then \
	    echo "FAIL  march order fault $(1): the check passed (log $$log)"; exit 1; fi; \
	  if grep -q '^FAIL  simulation: ' $$log; then echo "FAIL  march order fault $(1): the simulation failed (log $$log)"; exit 1; fi; \
	  results="$(call mbist_results,clean)"; IFS=,; for name in $$results; do \
	    verdict=PASS; test "$$name" != "$$failing" || verdict=FAIL; \
	    grep -q "^$$verdict  $$name: " $$log || { echo "FAIL  march order fault $(1): '$$name' did not $$verdict (log $$log)"; exit 1; }; \
	  done; \
	  grep -m 1 "^FAIL  $$failing: " $$log | cut -c 1-300 | sed "s/^/$(1): /"

endef

.PHONY: check-march-order-faults
check-cases: check-march-order-faults

check-march-order-faults:
	@test -n "$(MARCH_FAULTS)" || { echo "FAIL  march order faults: no fault in tests/cases/march_order"; exit 1; }
	$(foreach fault,$(MARCH_FAULTS),$(call march_fault,$(fault)))
	@echo "PASS  march order faults: $(words $(MARCH_FAULTS)) planted faults each failed its own result line and no other"

endif
