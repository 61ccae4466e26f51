# power of a layout stage before routing, with the clock gates' duty from the
# workload run of the rtl
GATE_DUTY := $(CHECKS)/gate_duty
GATE_DUTY_TOP ?= $(GATE_DUTY)/oeta_rmx.txt
GATE_DUTY_LANE ?= $(GATE_DUTY)/rmx_lane_b.txt
POWER_ESTIMATE := $(CHECKS)/power_estimate

.PHONY: gate-duty power-estimate-lane_b power-estimate-top

# share of clk cycles in which each clock gate passes the clock, one file a level
# the files are written as the run ends, even one that fails, so they take
# their names only after it passed
gate-duty:
	rm -f $(GATE_DUTY_TOP) $(GATE_DUTY_LANE)
	$(call check_simulation,$(GATE_DUTY),$(CHECK_RTL) $(BENCH_FILES) $(CHECK_TESTS)/rmx_gate_duty.sv,oeta_rmx_tb,$(KIT_MODELS),,\
	  +test=workload +gate_duty_top=$(abspath $(GATE_DUTY_TOP)).new +gate_duty_lane_b=$(abspath $(GATE_DUTY_LANE)).new,gate duty,simulate)
	mv $(GATE_DUTY_TOP).new $(GATE_DUTY_TOP)
	mv $(GATE_DUTY_LANE).new $(GATE_DUTY_LANE)

# one level's estimate of STAGE_DB, a placed, clock tree or routed database:
# level, duty file, partition views, report of the partition's own estimate
ESTIMATE_STAGE = $(basename $(notdir $(STAGE_DB)))
estimate = out=$(POWER_ESTIMATE)/$(1)/$(ESTIMATE_STAGE); \
  test -n "$(STAGE_DB)" || { echo "FAIL  power estimate: STAGE_DB names no database"; exit 1; }; \
  mkdir -p $$out; \
  echo "STAGE_DB=$(STAGE_DB) flow/power_estimate.tcl > $$out/log.txt"; \
  LEVEL=$(1) STAGE_DB=$(STAGE_DB) SDC=constraints/$(1)_func.sdc DUTY=$(2) LIMITS=signoff/$(1).limits.toml \
    REPORT=$$out/power.txt PARTITION_ESTIMATE=$(4) CORNER=TT VTS="$(VTS)" \
    BLOCK_LEFS=$(if $(3),$(3)/rmx_lane_b.lef) BLOCK_LIBS=$(if $(3),$(3)/rmx_lane_b_typical.lib) \
    $(call layout,$$out/run.json,flow/power_estimate.tcl) > $$out/log.txt 2>&1 || \
    { grep '^FAIL ' $$out/log.txt || tail -5 $$out/log.txt; exit 1; }; \
  cat $$out/power.txt

# the top reads the partition's views of the same stage: those of its
# placement for a placed top, the routed ones after the tree
ESTIMATE_LANE_VIEWS ?= $(if $(findstring /place/,$(STAGE_DB)),$(LANE)/views,$(LANE)/final/views)
PARTITION_ESTIMATE ?=

power-estimate-lane_b:
	@$(call estimate,rmx_lane_b,$(GATE_DUTY_LANE),,)

power-estimate-top:
	@$(call estimate,oeta_rmx,$(GATE_DUTY_TOP),$(ESTIMATE_LANE_VIEWS),$(PARTITION_ESTIMATE))

# each bad input fails its session with its own message: a gate that the
# layout lacks, a cell that is no gate, a duty that does not parse or lies
# above 1, a gate of the layout without a line, a missing duty file or
# database, another level's database, the partition's estimate of another
# stage; and the duty run
# fails where it cannot write its files
POWER_CASES := $(CHECKS)/power_estimate_cases
POWER_CASE_DB ?= $(LANE)/place/5_placed.odb
power_case = ! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power-estimate-lane_b \
    CHECKS=$(POWER_CASES)/$(1) GATE_DUTY_LANE=$(POWER_CASES)/$(1).txt STAGE_DB=$(2) && \
  grep -q '^FAIL  power estimate: .*$(3)' $(POWER_CASES)/$(1)/power_estimate/rmx_lane_b/$(basename $(notdir $(2)))/log.txt

.PHONY: power-estimate-cases
check-cases: power-estimate-cases
power-estimate-cases:
	@rm -rf $(POWER_CASES)
	@mkdir -p $(POWER_CASES)
	echo 'u_lane_b.u_cam.g_entry[64].u_gate.u_cell 0.5' > $(POWER_CASES)/missing_gate.txt
	echo 'u_lane_b.u_cam.u_result.u_macro 0.5' > $(POWER_CASES)/not_a_gate.txt
	echo 'u_lane_b.u_cam.g_entry[0].u_gate.u_cell half' > $(POWER_CASES)/unparsed.txt
	echo 'u_lane_b.u_cam.g_entry[0].u_gate.u_cell 1.5' > $(POWER_CASES)/above_one.txt
	echo '# no gate' > $(POWER_CASES)/uncovered.txt
	echo '# no gate' > $(POWER_CASES)/absent_database.txt
	echo '# no gate' > $(POWER_CASES)/other_level.txt
	$(call power_case,missing_gate,$(POWER_CASE_DB),g_entry.64.\.u_gate\.u_cell is not in)
	$(call power_case,not_a_gate,$(POWER_CASE_DB),u_result\.u_macro is no clock gate)
	$(call power_case,unparsed,$(POWER_CASE_DB),line 1 does not parse)
	$(call power_case,above_one,$(POWER_CASE_DB),line 1 does not parse)
	$(call power_case,uncovered,$(POWER_CASE_DB),has no line in)
	$(call power_case,absent_duty,$(POWER_CASE_DB),DUTY .* does not exist)
	$(call power_case,absent_database,$(POWER_CASES)/absent.odb,STAGE_DB .* does not exist)
	$(call power_case,other_level,$(TOP)/place/5_placed.odb,holds oeta_rmx$(comma) not rmx_lane_b)
	printf 'Power estimate of rmx_lane_b, routed database, typical corner (TT), mW\nrmx_lane_b with the SRAM figures 35.000\n' \
	  > $(POWER_CASES)/routed_partition.txt
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power-estimate-top CHECKS=$(POWER_CASES)/stages \
	  STAGE_DB=$(TOP)/place/5_placed.odb GATE_DUTY_TOP=$(POWER_CASES)/uncovered.txt \
	  PARTITION_ESTIMATE=$(POWER_CASES)/routed_partition.txt
	grep -q '^FAIL  power estimate: .*routed database, not its placement one' $(POWER_CASES)/stages/power_estimate/oeta_rmx/5_placed/log.txt
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gate-duty CHECKS=$(POWER_CASES)/duty \
	  GATE_DUTY_TOP=$(POWER_CASES)/absent/oeta_rmx.txt
	grep -q '^FAIL  gate duty: .* could not be written' $(POWER_CASES)/duty/gate_duty/sim.log
	test ! -e $(POWER_CASES)/duty/gate_duty/rmx_lane_b.txt
	@echo "PASS  power estimate cases: each bad input failed with its own message"
