# layers that the eco changes against release 1.3's gds; checks.mk gives
# CHECKS, TOP, LANE, FLOW_HOME and CHECK_TIMEOUT
GDS_BASE_TOP ?= $(TOP)/final/oeta_rmx.gds
GDS_BASE_LANE ?= $(LANE)/final/rmx_lane_b.gds
GDS_ECO_TOP ?= build/eco/oeta_rmx/final/oeta_rmx.gds
GDS_ECO_LANE ?= build/eco/rmx_lane_b/final/rmx_lane_b.gds
GDS_LAYERS_OUT ?= $(CHECKS)/gds_layers
GDS_LAYERMAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
GDS_CASES := $(CHECKS)/gds_layers_cases

# one level: base gds, eco gds, top cell, report and list without suffix
gds_layers = rm -f $(4).tsv; timeout $(CHECK_TIMEOUT) python3 checks/gds_layers.py --base $(1) --eco $(2) --top $(3) \
  --layermap $(GDS_LAYERMAP) --list $(4).tsv > $(4).txt

.PHONY: check-gds-layers check-gds-layers-cases

check-cases: check-gds-layers-cases

check-gds-layers:
	@mkdir -p $(GDS_LAYERS_OUT)
	@status=0; \
	$(call gds_layers,$(GDS_BASE_LANE),$(GDS_ECO_LANE),rmx_lane_b,$(GDS_LAYERS_OUT)/rmx_lane_b) || status=1; \
	cat $(GDS_LAYERS_OUT)/rmx_lane_b.txt; \
	$(call gds_layers,$(GDS_BASE_TOP),$(GDS_ECO_TOP),oeta_rmx,$(GDS_LAYERS_OUT)/oeta_rmx) || status=1; \
	cat $(GDS_LAYERS_OUT)/oeta_rmx.txt; \
	exit $$status

# the partition with one standard cell moved by a site must fail on its placement
check-gds-layers-cases:
	@mkdir -p $(GDS_CASES)
	python3 tests/cases/gds_cell_moved.py --gds $(GDS_BASE_LANE) --top rmx_lane_b --out $(GDS_CASES)/cell_moved.gds
	@$(call gds_layers,$(GDS_BASE_LANE),$(GDS_CASES)/cell_moved.gds,rmx_lane_b,$(GDS_CASES)/cell_moved); \
	test $$? = 1 || { echo "FAIL  gds layers case cell_moved: the check did not fail on it (see $(GDS_CASES)/cell_moved.txt)"; exit 1; }; \
	grep -q '^FAIL  base placement:' $(GDS_CASES)/cell_moved.txt || \
	  { echo "FAIL  gds layers case cell_moved: no failure of base placement (see $(GDS_CASES)/cell_moved.txt)"; exit 1; }; \
	grep '^FAIL  ' $(GDS_CASES)/cell_moved.txt; \
	echo "PASS  gds layers case cell_moved: fails on base placement"
