# scan shift through every chain of both levels, on the routed netlists with
# the partition inside the top; included after checks.mk, and once only,
# because the cases read it again beside the makefile
ifndef SCAN_MK
SCAN_MK := 1

SCAN_TOP ?= $(TOP)/final/final.v
SCAN_LANE ?= $(LANE)/final/final.v
SCAN_TOP_CHAINS ?= $(TOP)/place/scan_chains.txt
SCAN_LANE_CHAINS ?= $(LANE)/place/scan_chains.txt
SCAN_RESULTS := windows,chain 0,chain 1,chain 2,chain 3,chain 4,chain 5,chain 6,chain 7,chain 8,chain 9,chain 10,chain 11,chain 12,chain 13,chain 14,chain 15,chain 16

.PHONY: check-scan-shift check-scan-cases

checks: check-scan-shift
check-cases: check-scan-cases

# the chain lists are held against the netlists first; the simulation runs
# even when they fail, so that both verdicts are seen
check-scan-shift: $(GATE_MODELS)
	@mkdir -p $(CHECKS)/scan_shift
	rm -f $(CHECKS)/scan_shift/rmx_scan_chains.svh
	python3 checks/scan_chains.py --top-chains $(SCAN_TOP_CHAINS) --lane-chains $(SCAN_LANE_CHAINS) \
	  --top-netlist $(SCAN_TOP) --lane-netlist $(SCAN_LANE) --out $(CHECKS)/scan_shift/rmx_scan_chains.svh; \
	  echo $$? > $(CHECKS)/scan_shift/chain_lists.status
	$(call check_simulation,$(CHECKS)/scan_shift/run,$(CHECK_PACKAGE) $(SRAM_MODELS) $(SCAN_LANE) $(SCAN_TOP) $(CHECK_TESTS)/rmx_scan_tb.sv,rmx_scan_tb,$(GATE_MODELS),$(CHECKS)/scan_shift,+define+RMX_SRAM_IDLE_CLOCK,$(SCAN_RESULTS),simulate_gates)
	@test "$$(cat $(CHECKS)/scan_shift/chain_lists.status)" = 0 || { echo "FAIL  chain lists: see above"; exit 1; }

# each fault of tests/cases/scan_faults.txt is seeded into a copy of a chain
# list or netlist; the check must fail on the faulty chain and pass the others
check-scan-cases:
	@mkdir -p $(CHECKS)/scan_cases
	python3 checks/scan_fault.py --faults tests/cases/scan_faults.txt --top-chains $(SCAN_TOP_CHAINS) \
	  --lane-chains $(SCAN_LANE_CHAINS) --top-netlist $(SCAN_TOP) --lane-netlist $(SCAN_LANE) \
	  --out $(CHECKS)/scan_cases > $(CHECKS)/scan_cases/cases.txt
	@while read -r name chain variables; do \
	  log=$(CHECKS)/scan_cases/$$name.log; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f checks/scan.mk --no-print-directory check-scan-shift \
	      CHECKS=$(CHECKS)/scan_cases/$$name $$variables > $$log 2>&1; then \
	    echo "FAIL  case $$name: the check passed (log $$log)"; exit 1; fi; \
	  grep -E "^(FAIL  (chain|simulation|chain lists)|[0-9]+ passed)" $$log | sed "s/^/$$name: /"; \
	  grep -q "^FAIL  chain $$chain:" $$log || { echo "FAIL  case $$name: chain $$chain did not fail"; exit 1; }; \
	  test "$$(grep -c '^PASS  chain ' $$log)" = 16 || { echo "FAIL  case $$name: other chains failed too"; exit 1; }; \
	  echo "PASS  case $$name: the check failed on chain $$chain alone"; \
	done < $(CHECKS)/scan_cases/cases.txt

endif
