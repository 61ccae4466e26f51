# flat timing of both routed levels, with the partition's netlist and its own
# parasitics in place of its abstract; one mode and one corner a session, each
# reading both levels' parasitics of its corner (make extract)
CHECKS ?= build/checks
TOP ?= build/flow/oeta_rmx
LANE ?= build/flow/rmx_lane_b
FLAT_TIMING := $(CHECKS)/flat_timing
FLAT_MODES := func func_b_off shift
FLAT_CORNERS := SS FF
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)/$(corner)))
FLAT_SESSIONS := $(foreach run,$(FLAT_RUNS),flat-timing-$(subst /,-,$(run)))
FLAT_THREADS ?= 1
FLAT_INPUTS = $(TOP)/final/final.v $(LANE)/final/final.v \
  $(foreach corner,$(FLAT_CORNERS),$(TOP)/final/spef/$(corner).spef $(LANE)/final/spef/$(corner).spef)

.PHONY: check-flat-timing check-flat-cases $(FLAT_SESSIONS)

checks: check-flat-timing
check-cases: check-flat-cases

# one session as one shell command: folder, mode, corner, sdc, top folder,
# partition netlist, folder of the partition's parasitics
flat_session = (rm -rf $(1) && mkdir -p $(1) && \
  MODE=$(2) CORNER=$(3) SDC=$(4) OUT=$(1) THREADS=$(FLAT_THREADS) VTS="$(VTS)" BLOCK_LEFS= BLOCK_LIBS= \
  TOP_NETLIST=$(5)/final/final.v TOP_SPEF=$(5)/final/spef/$(3).spef LANE_NETLIST=$(6) LANE_SPEF=$(7)/$(3).spef \
  $(call layout,$(1)/run.json,checks/flat_timing.tcl) > $(1)/log.txt 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL) ' $(1)/log.txt; exit $$status)

flat_mode = $(firstword $(subst -, ,$(1)))
flat_corner = $(lastword $(subst -, ,$(1)))

$(FLAT_SESSIONS): flat-timing-%:
	@$(call flat_session,$(FLAT_TIMING)/$(call flat_mode,$*)/$(call flat_corner,$*),$(call flat_mode,$*),$(call flat_corner,$*),constraints/oeta_rmx_$(call flat_mode,$*).sdc,$(TOP),$(LANE)/final/final.v,$(LANE)/final/spef)

# every session runs, failed or not, before the table is written; a session
# that left no result counts as failed, and so does a netlist or parasitics
# file that a newer layout run replaced while the sessions read it
check-flat-timing:
	@rm -rf $(FLAT_TIMING) && mkdir -p $(FLAT_TIMING); status=0; \
	sha256sum $(FLAT_INPUTS) > $(FLAT_TIMING)/inputs.txt || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(FLAT_SESSIONS) || status=1; \
	sha256sum $(FLAT_INPUTS) | cmp -s - $(FLAT_TIMING)/inputs.txt || { echo "FAIL  flat timing: inputs changed during the check"; status=1; }; \
	for run in $(FLAT_RUNS); do \
	  cat $(FLAT_TIMING)/$$run/result.txt 2>/dev/null || printf '%s\t%s\tFAIL\t-\t-\t-\t-\t-\t-\n' $${run%/*} $${run#*/}; \
	done > $(FLAT_TIMING)/results.tsv; \
	cat $(foreach run,$(FLAT_RUNS),$(FLAT_TIMING)/$(run)/paths.txt) > $(FLAT_TIMING)/paths.tsv 2>/dev/null; \
	cat $(foreach run,$(FLAT_RUNS),$(FLAT_TIMING)/$(run)/boundary.txt) > $(FLAT_TIMING)/boundary.tsv 2>/dev/null; \
	for mode in $(FLAT_MODES); do for check in setup hold; do \
	  awk -F '\t' -v mode=$$mode -v check=$$check '$$1 == mode && $$3 == check' $(FLAT_TIMING)/boundary.tsv | sort -t "$$(printf '\t')" -k4,4g | head -10; \
	done; done > $(FLAT_TIMING)/boundary_worst.tsv; \
	awk -F '\t' 'BEGIN { printf "%-11s %-6s %-6s %9s %9s %9s %9s %14s %8s\n", "mode", "corner", "result", "WNS ps", "TNS ps", "WHS ps", "THS ps", "unconstrained", "seconds" } \
	  { printf "%-11s %-6s %-6s %9s %9s %9s %9s %14s %8s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9 }' \
	  $(FLAT_TIMING)/results.tsv > $(FLAT_TIMING)/summary.txt; \
	awk -F '\t' 'BEGIN { print "\nworst paths (slack ps, start, end)" } \
	  { printf "%-11s %-3s %-6s %8.1f  %s -> %s\n", $$1, $$2, $$3, $$4, $$5, $$6 }' \
	  $(FLAT_TIMING)/paths.tsv >> $(FLAT_TIMING)/summary.txt; \
	awk -F '\t' 'BEGIN { print "\nworst paths across the partition edge, ten a mode and check (slack ps, in or out of u_lane_b, start, end)" } \
	  { printf "%-11s %-3s %-6s %8.1f  %-3s %s -> %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7 }' \
	  $(FLAT_TIMING)/boundary_worst.tsv >> $(FLAT_TIMING)/summary.txt; \
	{ printf '\ninputs (sha256)\n'; cat $(FLAT_TIMING)/inputs.txt; } >> $(FLAT_TIMING)/summary.txt; \
	cat $(FLAT_TIMING)/summary.txt; \
	awk -F '\t' '$$3 == "PASS" { passed++ } END { exit passed != $(words $(FLAT_RUNS)) || NR != $(words $(FLAT_RUNS)) }' \
	  $(FLAT_TIMING)/results.tsv || status=1; \
	exit $$status

# the check fails on a core clock 100 ps shorter, on a setup slack at SS and a
# hold slack at FF that are positive but under their margins, on a partition
# netlist without the partition, on a corner whose parasitics are missing, and
# on port budgets that count from the clock edge rather than from registers
FLAT_CASES := $(CHECKS)/flat_timing_cases

# the slack of the unchanged functional constraints at a corner, for the
# margin cases: corner, column of result.txt
flat_reference_slack = $(call flat_session,$(FLAT_CASES)/reference_$(1),func,$(1),constraints/oeta_rmx_func.sdc,$(TOP),$(LANE)/final/final.v,$(LANE)/final/spef) > /dev/null; \
  cut -f$(2) $(FLAT_CASES)/reference_$(1)/result.txt

check-flat-cases:
	! $(call flat_session,$(FLAT_CASES)/short_clock,func,SS,tests/cases/flat_func_short_clock.sdc,$(TOP),$(LANE)/final/final.v,$(LANE)/final/spef)
	grep -q '^FAIL  flat timing func SS: setup WNS -' $(FLAT_CASES)/short_clock/log.txt
	export SETUP_SLACK=$$( $(call flat_reference_slack,SS,4)) && expr "$$SETUP_SLACK" : '-\{0,1\}[0-9][0-9.]*$$' > /dev/null && \
	  ! $(call flat_session,$(FLAT_CASES)/setup_under_margin,func,SS,tests/cases/flat_func_setup_under_margin.sdc,$(TOP),$(LANE)/final/final.v,$(LANE)/final/spef)
	grep -q '^FAIL  flat timing func SS: setup WNS [0-9][0-9.]* ps, .*; setup under its 20 ps margin' $(FLAT_CASES)/setup_under_margin/log.txt
	export HOLD_SLACK=$$( $(call flat_reference_slack,FF,6)) && expr "$$HOLD_SLACK" : '-\{0,1\}[0-9][0-9.]*$$' > /dev/null && \
	  ! $(call flat_session,$(FLAT_CASES)/hold_under_margin,func,FF,tests/cases/flat_func_hold_under_margin.sdc,$(TOP),$(LANE)/final/final.v,$(LANE)/final/spef)
	grep -q '^FAIL  flat timing func FF: .* hold WHS [0-9][0-9.]* ps, .*; hold under its 5 ps margin' $(FLAT_CASES)/hold_under_margin/log.txt
	! $(call flat_session,$(FLAT_CASES)/lane_missing,func,SS,constraints/oeta_rmx_func.sdc,$(TOP),tests/cases/flat_lane_missing.v,$(LANE)/final/spef)
	grep -q '^FAIL  flat timing func SS: link failed' $(FLAT_CASES)/lane_missing/log.txt
	rm -rf $(FLAT_CASES)/spef_slow_only && mkdir -p $(FLAT_CASES)/spef_slow_only
	ln -s $(abspath $(LANE)/final/spef/SS.spef) $(FLAT_CASES)/spef_slow_only/SS.spef
	! $(call flat_session,$(FLAT_CASES)/spef_missing,func,FF,constraints/oeta_rmx_func.sdc,$(TOP),$(LANE)/final/final.v,$(FLAT_CASES)/spef_slow_only)
	grep -q '^FAIL  flat timing func FF: LANE_SPEF: no file' $(FLAT_CASES)/spef_missing/log.txt
	! $(call flat_session,$(FLAT_CASES)/edge_budgets,func,SS,tests/cases/flat_func_edge_budgets.sdc,$(TOP),$(LANE)/final/final.v,$(LANE)/final/spef)
	grep -q '^FAIL  flat timing func SS: the constraints took no port budget from the mean clock arrival' $(FLAT_CASES)/edge_budgets/log.txt
