# the scan chains of both routed levels, as the tester takes them: traced from
# the routed databases and held against the placement stage's chain lists,
# the partition first, because the top's description goes through it
ifndef layout
include tools/tools.mk
endif
LANE ?= build/flow/rmx_lane_b
TOP ?= build/flow/oeta_rmx
SCAN_UPF ?= upf/oeta_rmx.upf
SCAN_DESCRIPTION_LANE ?= $(LANE)/final/views/rmx_lane_b_scan.txt
SCAN_DESCRIPTION_TOP ?= $(TOP)/final/views/oeta_rmx_scan.txt

.PHONY: scan-description scan-description-cases
scan-description: $(SCAN_DESCRIPTION_LANE) $(SCAN_DESCRIPTION_TOP)

# one level's description: database, chain list, output, then the partition's
# instance, description and chain list where the level holds one
define scan_description
	@mkdir -p $(dir $(3))
	SCAN_DB=$(1) SCAN_CHAINS=$(2) SCAN_UPF=$(SCAN_UPF) SCAN_OUT=$(3) SCAN_PARTITION=$(4) \
	  SCAN_PARTITION_DESCRIPTION=$(5) SCAN_PARTITION_CHAINS=$(6) \
	  $(call layout,$(basename $(3)).json,flow/scan_description.tcl) > $(basename $(3)).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(basename $(3)).log; \
	  test $$status = 0 || { echo "FAIL  scan description: exit $$status (log $(basename $(3)).log)"; exit 1; }
endef

$(SCAN_DESCRIPTION_LANE): $(LANE)/final/final.odb $(LANE)/place/scan_chains.txt flow/scan_description.tcl $(SCAN_UPF)
	$(call scan_description,$(LANE)/final/final.odb,$(LANE)/place/scan_chains.txt,$@)

$(SCAN_DESCRIPTION_TOP): $(TOP)/final/final.odb $(TOP)/place/scan_chains.txt $(SCAN_DESCRIPTION_LANE) \
    $(LANE)/place/scan_chains.txt flow/scan_description.tcl $(SCAN_UPF)
	$(call scan_description,$(TOP)/final/final.odb,$(TOP)/place/scan_chains.txt,$@,u_lane_b,$(SCAN_DESCRIPTION_LANE),$(LANE)/place/scan_chains.txt)

# each fault of tests/cases/scan_database_faults.txt is planted in a copy of
# a routed database, and the description of that copy must fail on the
# faulty chain, name no other chain and leave no file
SCAN_CASES ?= $(or $(CHECKS),build/checks)/scan_description_cases

scan-description-cases: $(SCAN_DESCRIPTION_LANE)
	@mkdir -p $(SCAN_CASES)
	@grep -v '^#' tests/cases/scan_database_faults.txt | while read -r name level fault chain first second; do \
	  test -n "$$name" || continue; \
	  case $$level in \
	    lane) database=$(LANE)/final/final.odb; chains=$(LANE)/place/scan_chains.txt; partition=;; \
	    top) database=$(TOP)/final/final.odb; chains=$(TOP)/place/scan_chains.txt; partition=u_lane_b;; \
	    *) echo "FAIL  case $$name: no level $$level"; exit 1;; \
	  esac; \
	  case $$fault in \
	    open) expected="chain $$chain: 0 scan loads";; \
	    fork) expected="chain $$chain: 2 scan loads";; \
	    exchange) expected="chain $$chain: flop $$first is";; \
	    *) echo "FAIL  case $$name: no fault $$fault"; exit 1;; \
	  esac; \
	  folder=$(SCAN_CASES)/$$name; mkdir -p $$folder; rm -f $$folder/faulty.odb $$folder/scan.txt; \
	  SCAN_DB=$$database SCAN_CHAINS=$$chains SCAN_FAULT="$$fault $$chain $$first $$second" SCAN_FAULT_DB=$$folder/faulty.odb \
	    $(call layout,$$folder/fault.json,tests/cases/scan_database_fault.tcl) > $$folder/fault.log 2>&1 \
	    || { echo "FAIL  case $$name: the fault was not planted (log $$folder/fault.log)"; exit 1; }; \
	  SCAN_DB=$$folder/faulty.odb SCAN_CHAINS=$$chains SCAN_UPF=$(SCAN_UPF) SCAN_OUT=$$folder/scan.txt \
	    SCAN_PARTITION=$$partition SCAN_PARTITION_DESCRIPTION=$(SCAN_DESCRIPTION_LANE) SCAN_PARTITION_CHAINS=$(LANE)/place/scan_chains.txt \
	    $(call layout,$$folder/scan.json,flow/scan_description.tcl) > $$folder/scan.log 2>&1 \
	    && { echo "FAIL  case $$name: the description passed (log $$folder/scan.log)"; exit 1; }; \
	  grep '^FAIL ' $$folder/scan.log | sed "s/^/$$name: /"; \
	  grep -q "^FAIL  scan description [a-z_]*: $$expected" $$folder/scan.log \
	    || { echo "FAIL  case $$name: no failure '$$expected'"; exit 1; }; \
	  ! grep '^FAIL ' $$folder/scan.log | grep -v ": chain $$chain: " | grep -q ': chain [0-9]*: ' \
	    || { echo "FAIL  case $$name: another chain failed too"; exit 1; }; \
	  test ! -e $$folder/scan.txt || { echo "FAIL  case $$name: a description was written"; exit 1; }; \
	  echo "PASS  case $$name: the description failed on chain $$chain and wrote nothing"; \
	done
