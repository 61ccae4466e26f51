# the project's own checks, beside sign-off; each target fails when its check
# fails or cannot run, and none builds the flow's files that it reads, so a
# missing netlist or layout fails the check
CHECKS := build/checks
TOP ?= build/flow/oeta_rmx
LANE ?= build/flow/rmx_lane_b
FLOW_HOME ?= /opt/orfs/flow
CHECK_TIMEOUT ?= 1800
LATENCY_TOP ?= rmx_latency_tb
comma := ,

.PHONY: power-units checks check-unclamped check-vt check-utilization check-latency check-throughput check-lane-select check-lane-select-cases \
  check-four-state check-four-state-rtl check-four-state-gates \
  check-acceptance check-acceptance-rtl check-acceptance-gates check-acceptance-routed check-skew-lane_b check-skew-top check-cases \
  check-bench-routed check-bench-routed-cases

checks: check-unclamped check-vt check-utilization check-latency check-throughput check-lane-select check-four-state check-acceptance \
  check-bench-routed check-skew-lane_b check-skew-top power-units

# netlists and layouts under check: the routed ones
UNCLAMPED_NETLIST ?= $(TOP)/final/final.v
UNCLAMPED_DEF ?= $(TOP)/final/final.def
VT_VIEWS ?= $(TOP)/final/final.def $(LANE)/final/final.def
GATE_TOP ?= $(TOP)/synth/synth.v
GATE_LANE ?= $(LANE)/synth/synth.v
SKEW_LANE_DB ?= $(LANE)/cts/6_cts.odb
SKEW_TOP_DB ?= $(TOP)/cts/6_cts.odb

# sources of the simulations, and the revision byte at the end of ID
SRAM_MODELS := sim/models/fakeram7_64x21.sv sim/models/fakeram7_128x64.sv \
  sim/models/fakeram_256x64.sv sim/models/fakeram_256x128.sv
CHECK_PACKAGE := rtl/rmx_pkg.sv
CHECK_RTL := $(CHECK_PACKAGE) $(SRAM_MODELS) $(filter-out $(CHECK_PACKAGE),$(RTL_FILES))
BENCH_FILES := tb/rmx_model.sv tb/oeta_rmx_tb.sv
CHECK_TESTS := tests
REVISION_PACKAGE := $(CHECK_TESTS)/rmx_revision_pkg.sv
CHECK_REVISION ?= 0x02
KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
GATE_MODELS := $(foreach model,$(KIT_MODELS),$(CHECKS)/cells/$(basename $(notdir $(model)))_R.v \
  $(CHECKS)/cells/$(basename $(notdir $(model)))_L.v $(CHECKS)/cells/$(basename $(notdir $(model)))_SL.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

# the kit models only RVT cells; LVT and SLVT models are the same with their names changed
$(CHECKS)/cells/%_R.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	cp $< $@
$(CHECKS)/cells/%_L.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@
$(CHECKS)/cells/%_SL.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# one simulation: run folder, file list, top, cell models, include folder,
# plusargs, expected result lines, and simulate or simulate_gates
define check_simulation
	@mkdir -p $(1)
	printf '%s\n' $(2) > $(1)/files.f
	python3 checks/simulation.py --log $(1)/sim.log --timeout $(CHECK_TIMEOUT) --expect "$(7)" -- \
	  $(call $(8),$(3),$(1)/files.f,$(4),$(5),$(6))
endef

# case inputs kept as copies of release 1.5's modules: below its first line,
# each copy must still be the module as that release holds it. Words: the
# copies, the run folder, the name of the case
RELEASE_1_5 := 5fcd4ca
release_copy = tests/cases/$(basename $(notdir $(1)))_release_1_5.sv

define release_copies_check
	@mkdir -p $(2)/release
	@for copy in $(1); do \
	  module=$$(basename $$copy _release_1_5.sv); \
	  git show $(RELEASE_1_5):rtl/$$module.sv > $(2)/release/$$module.sv 2> /dev/null || \
	    { echo "FAIL  $(3): rtl/$$module.sv of release commit $(RELEASE_1_5) cannot be read"; exit 1; }; \
	  tail -n +2 $$copy | cmp -s - $(2)/release/$$module.sv || \
	    { echo "FAIL  $(3): $$copy differs from release 1.5's rtl/$$module.sv"; exit 1; }; \
	done
endef

# unclamped nets leaving domain b
check-unclamped:
	python3 checks/unclamped_nets.py $(UNCLAMPED_NETLIST) --partition-lef $(LANE)/final/views/rmx_lane_b.lef \
	  $(if $(UNCLAMPED_DEF),--def $(UNCLAMPED_DEF))

# vt mix of both levels
check-vt:
	python3 checks/vt_mix.py $(VT_VIEWS)

# sign-off's power table of each level summed by unit and by kind of cell,
# for the run records; it reads the last whole sign-off run of each level
POWER_SIGNOFF ?= build/signoff
power-units:
	@mkdir -p $(CHECKS)/power
	python3 checks/power_units.py $(POWER_SIGNOFF)/rmx_lane_b/power/instances.tsv $(LANE)/final/final.v rmx_lane_b \
	  --report $(POWER_SIGNOFF)/rmx_lane_b/report.json --limits signoff/rmx_lane_b.limits.toml \
	  --out $(CHECKS)/power/rmx_lane_b > $(CHECKS)/power/rmx_lane_b.txt
	python3 checks/power_units.py $(POWER_SIGNOFF)/oeta_rmx/power/instances.tsv $(TOP)/final/final.v oeta_rmx \
	  --partition $(POWER_SIGNOFF)/rmx_lane_b/power/instances.tsv --report $(POWER_SIGNOFF)/oeta_rmx/report.json \
	  --limits signoff/oeta_rmx.limits.toml --out $(CHECKS)/power/oeta_rmx > $(CHECKS)/power/oeta_rmx.txt
	@echo "PASS  power by unit: $(CHECKS)/power/rmx_lane_b.txt, $(CHECKS)/power/oeta_rmx.txt"

# utilization of the flat routed block, fill left out, with the other
# floorplan targets of the top
check-utilization:
	python3 checks/floorplan_check.py --level oeta_rmx --def $(TOP)/final/final.def \
	  --lef $(LANE)/final/views/rmx_lane_b.lef --partition-def $(LANE)/final/final.def

# decision to first beat, under the testbench's workload
check-latency:
	$(call check_simulation,$(CHECKS)/latency,$(CHECK_RTL) $(BENCH_FILES) $(CHECK_TESTS)/rmx_latency_tb.sv,$(LATENCY_TOP),$(KIT_MODELS),,+test=workload,decision slot cycle$(comma)latency$(comma)packet kinds,simulate)

# throughput of the testbench's workload run
check-throughput:
	$(call check_simulation,$(CHECKS)/workload,$(CHECK_RTL) $(BENCH_FILES),oeta_rmx_tb,$(KIT_MODELS),,+test=workload,,simulate)
	python3 checks/throughput.py $(CHECKS)/workload/sim.log

# the lane select alone against its rules for the offer, the drop and the
# restamp offset, with deadlines spread over the whole modulo range
LANE_SELECT_FILES ?= rtl/rmx_pkg.sv rtl/rmx_icg.sv rtl/rmx_lane_select.sv
LANE_SELECT_RESULTS := lane select offers,lane select drops,lane select restamps
LANE_SELECT_SEED ?= 1

check-lane-select:
	$(call check_simulation,$(CHECKS)/lane_select,$(LANE_SELECT_FILES) $(CHECK_TESTS)/rmx_lane_select_tb.sv,rmx_lane_select_tb,$(KIT_MODELS),,+seed=$(LANE_SELECT_SEED),$(LANE_SELECT_RESULTS),simulate)

# faults planted in a copy of the lane select, each a sed script that must
# change it, must fail the offers. They are the two survivors of sign-off's
# mutants of the partition in the head order and the lateness carries, each
# in one instance as the mutant had it
LANE_SELECT_FAULTS := $(sort $(basename $(notdir $(wildcard tests/cases/lane_select/*.sed))))
LANE_SELECT_CASES := $(CHECKS)/lane_select_cases

check-cases: check-lane-select-cases

check-lane-select-cases:
	@test -n "$(LANE_SELECT_FAULTS)" || { echo "FAIL  lane select cases: no fault in tests/cases/lane_select"; exit 1; }
	@for fault in $(LANE_SELECT_FAULTS); do \
	  copy=$(LANE_SELECT_CASES)/$$fault/rmx_lane_select.sv; log=$(LANE_SELECT_CASES)/$$fault.log; \
	  mkdir -p $(LANE_SELECT_CASES)/$$fault; \
	  sed -f tests/cases/lane_select/$$fault.sed rtl/rmx_lane_select.sv > $$copy || exit 1; \
	  if cmp -s rtl/rmx_lane_select.sv $$copy; then echo "FAIL  lane select case $$fault: the fault changes nothing"; exit 1; fi; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-lane-select CHECKS=$(LANE_SELECT_CASES)/$$fault \
	      LANE_SELECT_FILES="rtl/rmx_pkg.sv rtl/rmx_icg.sv $$copy" > $$log 2>&1; then \
	    echo "FAIL  lane select case $$fault: the check passed (log $$log)"; exit 1; fi; \
	  if grep -q '^FAIL  simulation: ' $$log || ! grep -q '^FAIL  lane select offers: ' $$log; then \
	    echo "FAIL  lane select case $$fault: no failing offers line (log $$log)"; exit 1; fi; \
	  grep -m 1 '^FAIL  lane select offers: ' $$log | sed "s/^/$$fault: /"; \
	done
	@echo "PASS  lane select cases: $(words $(LANE_SELECT_FAULTS)) planted faults failed the offers as they must"

# control outputs after reset, from unknown everywhere
check-four-state: check-four-state-rtl check-four-state-gates

check-four-state-rtl:
	$(call check_simulation,$(CHECKS)/four_state_rtl,$(CHECK_RTL) $(CHECK_TESTS)/rmx_reset_tb.sv,rmx_reset_tb,$(KIT_MODELS),,,control outputs known$(comma)traffic after reset,simulate)

check-four-state-gates: $(GATE_MODELS)
	$(call check_simulation,$(CHECKS)/four_state_gates,$(CHECK_PACKAGE) $(SRAM_MODELS) $(GATE_LANE) $(GATE_TOP) $(CHECK_TESTS)/rmx_reset_tb.sv,rmx_reset_tb,$(GATE_MODELS),,,control outputs known$(comma)traffic after reset,simulate_gates)

# domain b off and on in mid-traffic, on the rtl and on netlists: 26 times
# in the testbench's isolation test, and once in its workload with every
# program of both links active, two of link a's programs restamped with a
# drift of each sign and link b configured again after power returns; the rtl
# runs walk the registers that the top's synthesized flops are named after.
# The workload run also reads ID while domain b is off, since the testbench's
# own test leaves the registers alone then
ACCEPTANCE_RESULTS := cycles,power cycles,power off reaches the clamps,power sequence,reference model,outputs known,always-on flops settle,always-on flops known,link b after power returns
ACCEPTANCE_WORKLOAD_RESULTS := $(ACCEPTANCE_RESULTS),positive drift restamps,negative drift restamps,ID
ACCEPTANCE_ISOLATE := +test=isolate
ACCEPTANCE_WORKLOAD := +test=workload +power_after=100 +power_cycles=900 +drift +configure_b +revision=$(CHECK_REVISION)

check-acceptance: check-acceptance-rtl check-acceptance-gates check-acceptance-routed

check-acceptance-rtl:
	python3 checks/power_hooks.py --partition rtl/rmx_lane_b.sv --flops $(TOP)/synth/synth.v --rtl \
	  --out $(CHECKS)/acceptance_rtl/rmx_power_hooks.svh
	$(call check_simulation,$(CHECKS)/acceptance_rtl/isolate,$(CHECK_RTL) $(BENCH_FILES) $(REVISION_PACKAGE) $(CHECK_TESTS)/rmx_power_tb.sv,rmx_power_tb,$(KIT_MODELS),$(CHECKS)/acceptance_rtl,$(ACCEPTANCE_ISOLATE),$(ACCEPTANCE_RESULTS),simulate)
	$(call check_simulation,$(CHECKS)/acceptance_rtl/workload,$(CHECK_RTL) $(BENCH_FILES) $(REVISION_PACKAGE) $(CHECK_TESTS)/rmx_power_tb.sv,rmx_power_tb,$(KIT_MODELS),$(CHECKS)/acceptance_rtl,$(ACCEPTANCE_WORKLOAD),$(ACCEPTANCE_WORKLOAD_RESULTS),simulate)

check-acceptance-gates: $(GATE_MODELS)
	python3 checks/power_hooks.py --partition $(GATE_LANE) --flops $(GATE_TOP) --out $(CHECKS)/acceptance_gates/rmx_power_hooks.svh
	$(call check_simulation,$(CHECKS)/acceptance_gates/isolate,$(CHECK_PACKAGE) $(SRAM_MODELS) $(GATE_LANE) $(GATE_TOP) $(BENCH_FILES) $(REVISION_PACKAGE) $(CHECK_TESTS)/rmx_power_tb.sv,rmx_power_tb,$(GATE_MODELS),$(CHECKS)/acceptance_gates,$(ACCEPTANCE_ISOLATE),$(ACCEPTANCE_RESULTS),simulate_gates)
	$(call check_simulation,$(CHECKS)/acceptance_gates/workload,$(CHECK_PACKAGE) $(SRAM_MODELS) $(GATE_LANE) $(GATE_TOP) $(BENCH_FILES) $(REVISION_PACKAGE) $(CHECK_TESTS)/rmx_power_tb.sv,rmx_power_tb,$(GATE_MODELS),$(CHECKS)/acceptance_gates,$(ACCEPTANCE_WORKLOAD),$(ACCEPTANCE_WORKLOAD_RESULTS),simulate_gates)

# the same on the routed netlists of both levels
check-acceptance-routed:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-acceptance-gates CHECKS=$(CHECKS)/routed \
	  GATE_TOP=$(TOP)/final/final.v GATE_LANE=$(LANE)/final/final.v

# every run of the testbench on the routed netlists of both levels, with the
# plusargs and clock period that sign-off gives it on the rtl. The design
# file must name the bench files that are compiled
BENCH_DESIGN ?= design.json
BENCH_ROUTED_JOBS ?= 3
BENCH_ROUTED_TOP ?= $(TOP)/final/final.v

check-bench-routed: $(GATE_MODELS)
	@mkdir -p $(CHECKS)/bench_routed
	printf '%s\n' $(CHECK_PACKAGE) $(SRAM_MODELS) $(LANE)/final/final.v $(BENCH_ROUTED_TOP) $(BENCH_FILES) \
	  > $(CHECKS)/bench_routed/files.f
	python3 checks/bench_verdicts.py --design $(BENCH_DESIGN) --top oeta_rmx_tb --bench $(BENCH_FILES) --out $(CHECKS)/bench_routed \
	  --jobs $(BENCH_ROUTED_JOBS) --timeout $(CHECK_TIMEOUT) -- \
	  $(call simulate_gates,oeta_rmx_tb,$(CHECKS)/bench_routed/files.f,$(GATE_MODELS),,)

# the testbench on the routed netlists with bits 0 and 1 of the revision byte
# moved to the other cell of their pairs must fail its register run on ID. The workload run must still pass,
# so the failure is the bench's own and not a broken build
BENCH_CASES := $(CHECKS)/bench_routed_cases

check-cases: check-bench-routed-cases

check-bench-routed-cases:
	@mkdir -p $(BENCH_CASES)
	perl -0777 -p tests/cases/revision_undone.pl $(TOP)/final/final.v > $(BENCH_CASES)/revision_undone.v
	! cmp -s $(TOP)/final/final.v $(BENCH_CASES)/revision_undone.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bench-routed CHECKS=$(BENCH_CASES) \
	  BENCH_ROUTED_TOP=$(BENCH_CASES)/revision_undone.v > $(BENCH_CASES)/log.txt 2>&1
	grep -q '^PASS  test=workload: BENCH PASS' $(BENCH_CASES)/log.txt
	grep -q '^FAIL  test=registers: BENCH FAIL model: read 0000 data 524d5801 .*expected 524d5802' $(BENCH_CASES)/log.txt
	! grep -q -e 'timed out after' -e 'could not start' $(BENCH_CASES)/log.txt
	@grep '^FAIL  ' $(BENCH_CASES)/log.txt | cut -c 1-150
	@echo "PASS  bench cases: the testbench fails on the routed netlists with ID 0x524D5801"

# skew and insertion delay after the clock tree, one session a corner. the
# top's tree was built against the routed partition's views, so those stand
# in for the partition at the top. the top's session writes its arrivals, and
# a session on the partition's own database adds each register's latency
# inside to the top's arrival at the partition's clock pin
SKEW_LANE_VIEWS ?= $(LANE)/final/views
SKEW_LINES := grep -E '^(PASS|FAIL|FIGURE) |passed, '

check-skew-lane_b:
	@mkdir -p $(CHECKS)/skew_lane_b
	@status=0; for corner in SS FF; do \
	  log=$(CHECKS)/skew_lane_b/log_$$corner.txt; \
	  echo "DB=$(SKEW_LANE_DB) CORNER=$$corner checks/skew.tcl > $$log"; \
	  DB=$(SKEW_LANE_DB) SDC=constraints/rmx_lane_b_func.sdc CORNER=$$corner VTS="$(VTS)" BLOCK_LEFS= BLOCK_LIBS= \
	    $(call layout,$(CHECKS)/skew_lane_b/run_$$corner.json,checks/skew.tcl) > $$log 2>&1 || status=1; \
	  $(SKEW_LINES) $$log || tail -5 $$log; \
	done; exit $$status

check-skew-top:
	@mkdir -p $(CHECKS)/skew_top
	@status=0; for corner in SS FF; do \
	  view=$$(case $$corner in SS) echo slow;; *) echo fast;; esac); \
	  arrivals=$(CHECKS)/skew_top/arrivals_$$corner.txt; \
	  log=$(CHECKS)/skew_top/log_top_$$corner.txt; \
	  rm -f $$arrivals; \
	  echo "DB=$(SKEW_TOP_DB) CORNER=$$corner ARRIVALS=$$arrivals checks/skew.tcl > $$log"; \
	  DB=$(SKEW_TOP_DB) SDC=constraints/oeta_rmx_func.sdc CORNER=$$corner VTS="$(VTS)" ARRIVALS=$$arrivals \
	    BLOCK_LEFS=$(SKEW_LANE_VIEWS)/rmx_lane_b.lef BLOCK_LIBS=$(SKEW_LANE_VIEWS)/rmx_lane_b_$$view.lib \
	    $(call layout,$(CHECKS)/skew_top/run_top_$$corner.json,checks/skew.tcl) > $$log 2>&1 || status=1; \
	  $(SKEW_LINES) $$log || tail -5 $$log; \
	  log=$(CHECKS)/skew_top/log_lane_b_$$corner.txt; \
	  echo "DB=$(SKEW_LANE_DB) CORNER=$$corner TOP_ARRIVALS=$$arrivals checks/skew.tcl > $$log"; \
	  DB=$(SKEW_LANE_DB) SDC=constraints/rmx_lane_b_func.sdc CORNER=$$corner VTS="$(VTS)" TOP_ARRIVALS=$$arrivals \
	    BLOCK_LEFS= BLOCK_LIBS= \
	    $(call layout,$(CHECKS)/skew_top/run_lane_b_$$corner.json,checks/skew.tcl) > $$log 2>&1 || status=1; \
	  $(SKEW_LINES) $$log || tail -5 $$log; \
	done; exit $$status

# each check fails on its bad input in tests/cases or on a layout of the
# wrong kind: a mesh off the bumps, the top counted as its own partition,
# a database from before the clock tree, and the top over a partition from
# before its tree or without its database; the restamp with the drift
# correction's sign turned must fail the power-cycle run on its drift lines
check-cases:
	! python3 flow/bumps.py tests/cases/bumps_misaligned.def --partition-lef tests/cases/lane_b_abstract.lef \
	  --out $(CHECKS)/cases/bumps.toml
	! python3 checks/floorplan_check.py --level oeta_rmx --def $(TOP)/place/placed.def \
	  --lef $(LANE)/views/rmx_lane_b.lef --partition-def $(TOP)/place/placed.def
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-skew-lane_b CHECKS=$(CHECKS)/cases \
	  SKEW_LANE_DB=$(LANE)/place/5_placed.odb
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-skew-top CHECKS=$(CHECKS)/cases/skew_placed_lane \
	  SKEW_LANE_DB=$(LANE)/place/5_placed.odb
	grep -q '^FAIL  partition u_lane_b' $(CHECKS)/cases/skew_placed_lane/skew_top/log_lane_b_SS.txt
	! grep -q '^FIGURE clk SS registers both levels' $(CHECKS)/cases/skew_placed_lane/skew_top/log_lane_b_SS.txt
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-skew-top CHECKS=$(CHECKS)/cases/skew_no_lane \
	  SKEW_LANE_DB=$(CHECKS)/cases/skew_no_lane/absent.odb
	! python3 checks/unclamped_nets.py tests/cases/unclamped_top.v --partition-lef tests/cases/lane_b_abstract.lef
	@mkdir -p $(CHECKS)/cases
	! python3 checks/unclamped_nets.py tests/cases/unclamped_clock_inverters.v --partition-lef tests/cases/lane_b_abstract.lef \
	  > $(CHECKS)/cases/unclamped_clock_inverters.txt
	grep -q '^FAIL  clamp enables: 2 of 3 clamps .*g_bit\[1\].u_clamp_and/B comes from b_isolate through 2 inversions' \
	  $(CHECKS)/cases/unclamped_clock_inverters.txt
	! python3 checks/vt_mix.py tests/cases/vt_mix_slvt.v
	! python3 checks/throughput.py tests/cases/workload_slow.log
	! python3 checks/throughput.py tests/cases/workload_cut.log
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-four-state-rtl CHECKS=$(CHECKS)/cases \
	  CHECK_RTL="$(filter-out rtl/rmx_reset_sync.sv,$(CHECK_RTL)) tests/cases/rmx_reset_sync_stuck.sv"
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-acceptance-rtl CHECKS=$(CHECKS)/cases \
	  CHECK_RTL="$(filter-out rtl/rmx_clamp.sv,$(CHECK_RTL)) tests/cases/rmx_clamp_open.sv"
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-acceptance-rtl CHECKS=$(CHECKS)/cases/drift_sign \
	  CHECK_RTL="$(filter-out rtl/rmx_lane_select.sv,$(CHECK_RTL)) tests/cases/rmx_lane_select_drift_sign.sv"
	grep -q '^FAIL  positive drift restamps' $(CHECKS)/cases/drift_sign/acceptance_rtl/workload/sim.log
	grep -q '^FAIL  negative drift restamps' $(CHECKS)/cases/drift_sign/acceptance_rtl/workload/sim.log
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-latency CHECKS=$(CHECKS)/cases \
	  BENCH_FILES="$(BENCH_FILES) tests/cases/latency_late_beat.sv" LATENCY_TOP=latency_late_beat
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-throughput CHECKS=$(CHECKS)/cases/sram_gate_open \
	  CHECK_RTL="$(filter-out rtl/rmx_sram_256x64.sv,$(CHECK_RTL)) tests/cases/rmx_sram_256x64_gate_open.sv"
	grep -q 'u_descriptor.u_macro: clock edge with the chip enable low' $(CHECKS)/cases/sram_gate_open/workload/sim.log

# the twenty worst setup paths at SS and hold paths at FF of each level in
# the functional mode, timed as sign-off times them: on the routed DEF, with
# the parasitics of the sign-off run in WORST_SIGNOFF, which must have signed
# off that same DEF, and with the delay model that sign-off's timer uses
WORST := $(CHECKS)/worst_paths
WORST_COUNT ?= 20
WORST_THREADS ?= 4
WORST_SIGNOFF ?= build/signoff

# one level at one corner: level, layout folder, corner, partition views
worst_session = log=$(WORST)/$(1)/log_$(3).txt; \
  OUT=$(WORST)/$(1) COUNT=$(WORST_COUNT) THREADS=$(WORST_THREADS) DEF=$(2)/final/final.def \
    SDC=constraints/$(1)_func.sdc SPEF=$(WORST_SIGNOFF)/$(1)/parasitics/$(3).spef CORNER=$(3) VTS="$(VTS)" \
    BLOCK_LEFS="$(4)" BLOCK_LIBS="$(5)" \
    $(call timing_check,$(WORST)/$(1)/run_$(3).json,checks/worst_paths.tcl) > $$log 2>&1 && \
    grep -q '^PASS ' $$log || { tail -5 $$log; echo "FAIL  worst paths: $(1) at $(3), see $$log"; exit 1; }

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST)/rmx_lane_b $(WORST)/oeta_rmx
	@for level in rmx_lane_b:$(LANE) oeta_rmx:$(TOP); do \
	  cmp -s $${level#*:}/final/final.def $(WORST_SIGNOFF)/$${level%%:*}/layout/final.def || \
	    { echo "FAIL  worst paths: $(WORST_SIGNOFF)/$${level%%:*} is no sign-off run of $${level#*:}/final/final.def"; exit 1; }; \
	done
	@for corner in SS FF; do \
	  view=$$(case $$corner in SS) echo slow;; *) echo fast;; esac); \
	  $(call worst_session,rmx_lane_b,$(LANE),$$corner,,); \
	  $(call worst_session,oeta_rmx,$(TOP),$$corner,$(LANE)/final/views/rmx_lane_b.lef,$(LANE)/final/views/rmx_lane_b_$$view.lib); \
	done
	@grep -H '^worst\|^PASS\|^FAIL' $(WORST)/*/log_*.txt
