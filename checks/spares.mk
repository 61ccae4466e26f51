# spare groups, revision cells and spare crossings of both levels; flow.mk
# gives LANE and TOP, checks.mk gives CHECKS
SPARES := $(CHECKS)/spares
SPARE_CASES := $(CHECKS)/spares_cases
SPARE_PARTITION_LEF ?= $(LANE)/views/rmx_lane_b.lef
SPARE_REVISION ?= 0x02

# a metal change's table of used spares and the layout it started from, per
# level; empty for a base build
SPARE_USED_LANE ?=
SPARE_USED_TOP ?=
SPARE_START_LANE ?=
SPARE_START_TOP ?=
spare_level = $(if $(filter oeta_rmx,$(1)),$(2),$(3))
spare_used = $(call spare_level,$(1),$(SPARE_USED_TOP),$(SPARE_USED_LANE))
spare_start = $(call spare_level,$(1),$(SPARE_START_TOP),$(SPARE_START_LANE))

# one level's netlist and def: level, netlist, def
spare_check = python3 checks/spares.py --level $(1) --netlist $(2) --def $(3) --revision $(SPARE_REVISION) \
  $(if $(filter oeta_rmx,$(1)),--partition-lef $(SPARE_PARTITION_LEF)) \
  $(if $(call spare_used,$(1)),--used $(call spare_used,$(1))) \
  $(if $(and $(call spare_used,$(1)),$(call spare_start,$(1))),--start-def $(call spare_start,$(1)))

.PHONY: check-spares check-spares-cases check-spares-used-cases

checks: check-spares
check-cases: check-spares-cases

check-spares:
	@mkdir -p $(SPARES)
	@status=0; \
	$(call spare_check,rmx_lane_b,$(LANE)/final/final.v,$(LANE)/final/final.def) > $(SPARES)/rmx_lane_b.txt || status=1; \
	cat $(SPARES)/rmx_lane_b.txt; \
	$(call spare_check,oeta_rmx,$(TOP)/final/final.v,$(TOP)/final/final.def) > $(SPARES)/oeta_rmx.txt || status=1; \
	cat $(SPARES)/oeta_rmx.txt; \
	exit $$status

# each bad layout is made from the routed top and must fail on its own reason:
# the groups around the scheduler removed, a spare NAND2 driving a load, and
# bit 3 of the revision byte folded to a constant
spare_case = $(call spare_check,oeta_rmx,$(SPARE_CASES)/$(1).v,$(SPARE_CASES)/$(1).def) > $(SPARE_CASES)/$(1).txt; \
  test $$? = 1 || { echo "FAIL  spare case $(1): the check did not fail on it (see $(SPARE_CASES)/$(1).txt)"; exit 1; }; \
  grep -q '^spares FAIL  $(2):' $(SPARE_CASES)/$(1).txt || \
    { echo "FAIL  spare case $(1): no failure of $(2) (see $(SPARE_CASES)/$(1).txt)"; exit 1; }; \
  grep '^spares FAIL  $(2):' $(SPARE_CASES)/$(1).txt; \
  echo "PASS  spare case $(1): fails on $(2)"

check-spares-cases:
	@mkdir -p $(SPARE_CASES)
	python3 tests/cases/spares_area_removed.py --netlist $(TOP)/final/final.v --def $(TOP)/final/final.def \
	  --unit 'u_sched.decision_*' 'u_sched.grant_*' \
	  --out-netlist $(SPARE_CASES)/area_removed.v --out-def $(SPARE_CASES)/area_removed.def
	perl -0777 -p tests/cases/spares_output_loaded.pl $(TOP)/final/final.v > $(SPARE_CASES)/output_loaded.v
	! cmp -s $(TOP)/final/final.v $(SPARE_CASES)/output_loaded.v
	cp $(TOP)/final/final.def $(SPARE_CASES)/output_loaded.def
	perl -0777 -p tests/cases/spares_revision_folded_v.pl $(TOP)/final/final.v > $(SPARE_CASES)/revision_folded.v
	perl -p tests/cases/spares_revision_folded_def.pl $(TOP)/final/final.def > $(SPARE_CASES)/revision_folded.def
	@$(call spare_case,area_removed,unit scheduler)
	@$(call spare_case,output_loaded,unloaded outputs)
	@$(call spare_case,revision_folded,revision cells)

# a metal change's routed top with the reset cut from the enable of its used spare
# clock gate. The cut pin moves to the group's tie, so it stays driven and the
# enable keeps its other terms
check-spares-used-cases:
	@test -n "$(SPARE_USED_TOP)" || { echo "FAIL  spare case used_enable_cut: SPARE_USED_TOP names no table of used spares"; exit 1; }
	@mkdir -p $(SPARE_CASES)
	python3 tests/cases/spares_used_enable_cut.py --netlist $(TOP)/final/final.v --used $(SPARE_USED_TOP) \
	  --out-netlist $(SPARE_CASES)/used_enable_cut.v
	cp $(TOP)/final/final.def $(SPARE_CASES)/used_enable_cut.def
	@$(call spare_case,used_enable_cut,used gate enables)
	@grep -q 'the reset is not in its fan-in' $(SPARE_CASES)/used_enable_cut.txt || \
	  { echo "FAIL  spare case used_enable_cut: the reset was still found in the enable's fan-in"; exit 1; }
