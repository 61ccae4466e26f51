# faults planted one at a time in the logic that release 1.4 changed (the
# error indicator's drop, the revision byte and STATUS[1]): each fault must
# fail a run of the testbench, or else the unit bench of STATUS[1], and the
# unchanged source must pass every run and the unit bench. checks.mk gives
# CHECKS, KIT_MODELS and check_simulation
RTL_FAULTS_DESIGN ?= design.json
RTL_FAULTS_CASES ?= tests/cases/rtl_faults
RTL_FAULTS_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/files.f tests/*.sv tests/*.svh sim/models/*.sv))
RTL_FAULTS = $(sort $(basename $(notdir $(wildcard $(RTL_FAULTS_CASES)/*.sed))))
RTL_FAULTS_OUT = $(CHECKS)/rtl_faults
RTL_FAULT_TARGETS = $(addprefix rtl-fault-,$(RTL_FAULTS))
RTL_FAULT_JOBS ?= 3

.PHONY: check-rtl-faults rtl-fault-control $(RTL_FAULT_TARGETS) check-power-lost check-power-lost-cases

checks: check-rtl-faults check-power-lost
check-cases: check-power-lost-cases

# a fault's name starts with the module that it changes
rtl_fault_file = rtl/rmx_$(firstword $(subst _, ,$(1))).sv
rtl_fault_label = $$(sed -n 's/^\# *//p' $(RTL_FAULTS_CASES)/$(1).sed | head -n 1)

# top, run time, files and runs of the bench, from the design file
$(RTL_FAULTS_OUT)/bench.txt: $(RTL_FAULTS_DESIGN) checks/bench_runs.py
	@python3 checks/bench_runs.py $(RTL_FAULTS_DESIGN) --source . --out $(@D)

# each fault and the control build from a copy of their own
rtl_fault_copy = rm -rf $(RTL_FAULTS_OUT)/$(1); mkdir -p $(RTL_FAULTS_OUT)/$(1)/source; \
  cp --parents $(RTL_FAULTS_COPIED) $(RTL_FAULTS_OUT)/$(1)/source/

# the bench as sign-off builds it, with the kit's cell models and the sram
# models of the copy. The compiler runs outside make's job server, so that
# its two jobs are the only ones that each build takes
define rtl_fault_build
	@dir=$(RTL_FAULTS_OUT)/$(1); read top seconds < $(RTL_FAULTS_OUT)/bench.txt; \
	sed "s|^|$$dir/source/|" $(RTL_FAULTS_OUT)/files.f > $$dir/files.f; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --top-module $$top --Mdir $$dir/obj -o bench \
	  $(addprefix -v ,$(KIT_MODELS)) $$dir/source/sim/models/*.sv -f $$dir/files.f > $$dir/build.log 2>&1 || \
	  { echo "FAIL  $(1): the bench does not build: $$(grep -m 1 '%Error' $$dir/build.log)" | tee $$dir/verdict.txt; exit 1; }; \
	mv $$dir/obj/bench $$dir/bench; rm -rf $$dir/obj
endef

# one run, from the project's root; the bench reads none of the loop's input
rtl_fault_run = timeout $$seconds $$dir/bench $$plusargs < /dev/null > $$dir/$$name.log 2>&1; code=$$?

# why the run failed, or nothing when it passed. Its last line before the
# simulator's closing lines (which start with "- ") must be BENCH PASS, with
# no BENCH FAIL, error or failed assertion. Each run is given the time that
# the design file allows all runs together, so only a hang times out
run_failure = log=$$dir/$$name.log; \
  if [ $$code = 124 ]; then echo "timed out after $$seconds s"; \
  elif grep -q -E '^BENCH FAIL|%Error|[Aa]ssertion failed' $$log; then \
    grep -m 1 -E '^BENCH FAIL|%Error|[Aa]ssertion failed' $$log | cut -c 1-140; \
  elif [ $$code != 0 ]; then echo "exit code $$code"; \
  elif [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then echo "no BENCH PASS at its end"; fi

# the unit bench of STATUS[1] on a copy's own register block, which drives
# the isolation and the issue cycle directly, so it reaches cases that the
# top's ports cannot tell apart
POWER_LOST_TOP := rmx_regs_power_lost_tb
POWER_LOST_RESULT := link B power lost
POWER_LOST_TIMEOUT := 300
POWER_LOST_SOURCES := rtl/rmx_pkg.sv rtl/rmx_icg.sv rtl/rmx_regs.sv tests/rmx_regs_power_lost_tb.sv
POWER_LOST_FILES ?= $(POWER_LOST_SOURCES)
power_lost_files = $(addprefix $(1)/,$(POWER_LOST_SOURCES))

# the unit bench on the copy in $dir; unit becomes passed, caught or broken,
# and why its first failure. Only the bench's own failing result line counts
# as caught, since a copy that does not build or run tells nothing
unit_power_lost = printf '%s\n' $(call power_lost_files,$$dir/source) > $$dir/power_lost.f; \
  python3 checks/simulation.py --log $$dir/power_lost.log --timeout $(POWER_LOST_TIMEOUT) --expect "$(POWER_LOST_RESULT)" -- \
    $(call simulate,$(POWER_LOST_TOP),$$dir/power_lost.f,$(KIT_MODELS)) > $$dir/power_lost.txt; \
  if [ $$? = 0 ]; then unit=passed; why=; \
  elif grep -q '^FAIL  simulation: ' $$dir/power_lost.txt || ! grep -q '^FAIL  $(POWER_LOST_RESULT): ' $$dir/power_lost.txt; then \
    unit=broken; why=$$(grep -m 1 '^FAIL' $$dir/power_lost.txt | cut -c 1-140); \
  else unit=caught; why=$$(grep -m 1 '^BENCH FAIL' $$dir/power_lost.log | cut -c 1-140); fi

# the unchanged source, through every run and the unit bench
rtl-fault-control: $(RTL_FAULTS_OUT)/bench.txt
	@$(call rtl_fault_copy,control)
	$(call rtl_fault_build,control)
	@dir=$(RTL_FAULTS_OUT)/control; read top seconds < $(RTL_FAULTS_OUT)/bench.txt; runs=0; failed=0; \
	while IFS='|' read -r name plusargs; do \
	  runs=$$((runs + 1)); \
	  $(rtl_fault_run); \
	  failure=$$($(run_failure)); \
	  if [ -n "$$failure" ]; then failed=$$((failed + 1)); echo "FAIL  control: $$name: $$failure"; fi; \
	done < $(RTL_FAULTS_OUT)/runs.txt; \
	$(unit_power_lost); \
	if [ $$unit != passed ]; then failed=$$((failed + 1)); echo "FAIL  control: the unit bench $(POWER_LOST_TOP): $$why"; fi; \
	if [ $$failed = 0 ]; then echo "PASS  control: the unchanged source passes all $$runs runs and the unit bench" | tee $$dir/verdict.txt; \
	else echo "FAIL  control: $$failed of $$runs runs and the unit bench fail on the unchanged source" | tee $$dir/verdict.txt; exit 1; fi

# one fault on the copy, which it must change, then the runs in order up to
# the first that fails, and the unit bench when none does
$(RTL_FAULT_TARGETS): rtl-fault-%: $(RTL_FAULTS_OUT)/bench.txt
	@$(call rtl_fault_copy,$*)
	@dir=$(RTL_FAULTS_OUT)/$*; file=$$dir/source/$(call rtl_fault_file,$*); \
	sed -f $(RTL_FAULTS_CASES)/$*.sed $$file > $$file.fault || \
	  { echo "FAIL  $*: the fault cannot be applied to $(call rtl_fault_file,$*)" | tee $$dir/verdict.txt; exit 1; }; \
	diff -u $$file $$file.fault > $$dir/fault.diff; \
	test $$? = 1 || { echo "FAIL  $*: the fault changes nothing in $(call rtl_fault_file,$*)" | tee $$dir/verdict.txt; exit 1; }; \
	mv $$file.fault $$file
	$(call rtl_fault_build,$*)
	@dir=$(RTL_FAULTS_OUT)/$*; read top seconds < $(RTL_FAULTS_OUT)/bench.txt; runs=0; \
	while IFS='|' read -r name plusargs; do \
	  runs=$$((runs + 1)); \
	  $(rtl_fault_run); \
	  failure=$$($(run_failure)); \
	  if [ -n "$$failure" ]; then \
	    echo "PASS  $* ($(call rtl_fault_label,$*)): caught by $$name: $$failure" | tee $$dir/verdict.txt; exit 0; \
	  fi; \
	done < $(RTL_FAULTS_OUT)/runs.txt; \
	$(unit_power_lost); \
	case $$unit in \
	  caught) echo "PASS  $* ($(call rtl_fault_label,$*)): survives all $$runs runs, caught by the unit bench $(POWER_LOST_TOP): $$why" | tee $$dir/verdict.txt; exit 0;; \
	  passed) echo "FAIL  $* ($(call rtl_fault_label,$*)): survives all $$runs runs and the unit bench $(POWER_LOST_TOP)" | tee $$dir/verdict.txt; exit 1;; \
	  *) echo "FAIL  $* ($(call rtl_fault_label,$*)): survives all $$runs runs, and the unit bench $(POWER_LOST_TOP) did not finish: $$why" | tee $$dir/verdict.txt; exit 1;; \
	esac

# the control and the faults, RTL_FAULT_JOBS builds at a time, then the summary; a
# fault with no verdict counts as missed
check-rtl-faults:
	@test -n "$(RTL_FAULTS)" || { echo "FAIL  rtl faults: no fault in $(RTL_FAULTS_CASES)"; exit 1; }
	@rm -rf $(RTL_FAULTS_OUT)
	@start=$$(date +%s); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(RTL_FAULT_JOBS) rtl-fault-control $(RTL_FAULT_TARGETS); \
	caught=0; missed=; \
	for name in $(RTL_FAULTS); do \
	  if grep -q '^PASS' $(RTL_FAULTS_OUT)/$$name/verdict.txt 2>/dev/null; then caught=$$((caught + 1)); \
	  else missed="$$missed $$name"; fi; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if ! grep -q '^PASS' $(RTL_FAULTS_OUT)/control/verdict.txt 2>/dev/null; then \
	  echo "FAIL  rtl faults: the control does not pass, $$caught of $(words $(RTL_FAULTS)) faults caught, $$seconds s"; exit 1; \
	elif [ -n "$$missed" ]; then \
	  echo "FAIL  rtl faults: $$caught of $(words $(RTL_FAULTS)) faults caught, not caught:$$missed, $$seconds s"; exit 1; \
	else echo "PASS  rtl faults: $$caught of $(words $(RTL_FAULTS)) faults caught, the control passes, $$seconds s"; fi

# STATUS[1] of the register block alone
check-power-lost:
	$(call check_simulation,$(CHECKS)/power_lost,$(POWER_LOST_FILES),$(POWER_LOST_TOP),$(KIT_MODELS),,,$(POWER_LOST_RESULT),simulate)

# the register block whose STATUS[1] reads the registered isolation in place
# of the sticky bit must fail the unit bench on its own result line
POWER_LOST_CASES := $(CHECKS)/power_lost_cases

check-power-lost-cases:
	@mkdir -p $(POWER_LOST_CASES)
	sed -f $(RTL_FAULTS_CASES)/regs_status_isolated.sed rtl/rmx_regs.sv > $(POWER_LOST_CASES)/rmx_regs.sv
	! cmp -s rtl/rmx_regs.sv $(POWER_LOST_CASES)/rmx_regs.sv
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-power-lost CHECKS=$(POWER_LOST_CASES) \
	  POWER_LOST_FILES="$(filter-out rtl/rmx_regs.sv,$(POWER_LOST_SOURCES)) $(POWER_LOST_CASES)/rmx_regs.sv" \
	  > $(POWER_LOST_CASES)/log.txt 2>&1
	grep -q '^FAIL  $(POWER_LOST_RESULT): ' $(POWER_LOST_CASES)/log.txt
	! grep -q '^FAIL  simulation: ' $(POWER_LOST_CASES)/log.txt
	@grep -m 1 '^FAIL  $(POWER_LOST_RESULT): ' $(POWER_LOST_CASES)/log.txt | cut -c 1-150
	@echo "PASS  power lost case: the unit bench fails on STATUS[1] read as the isolation"
