# hand-off views of oeta_rmx for chip integration, from the routed layouts of
# both levels; flow/flow.mk gives LANE, TOP and the partition's routed views
HANDOFF := $(TOP)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func func_b_off shift
corner_name = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/oeta_rmx_$(call corner_name,$(corner)).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/oeta_rmx_$(mode)_$(corner).sdc))
HANDOFF_COMPARE := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/compare/compare_$(call corner_name,$(corner)).txt)
HANDOFF_VIEWS := $(HANDOFF)/oeta_rmx.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF)/pin_order.txt
# the spare cells of both levels and the revision cells, for a metal-only fix
SPARE_TABLES := $(HANDOFF)/oeta_rmx_spares.csv $(HANDOFF)/oeta_rmx_revision.csv $(HANDOFF)/rmx_lane_b_spares.csv

# a corner's view name, and the extraction stage's parasitics of the corner
handoff_corner = case $(1) in SS) name=slow;; TT) name=typical;; *) name=fast;; esac; \
  spef=$(TOP)/final/spef/$(1).spef
TOP_SESSION = VTS="$(VTS)" BLOCK_LEFS=$(LANE)/final/views/rmx_lane_b.lef \
  BLOCK_LIBS=$(LANE)/final/views/rmx_lane_b_$$name.lib ROUTED_DB=$(TOP)/final/final.odb

.PHONY: handoff handoff-views handoff-compare handoff-cases

handoff: extract-top extract-lane_b $(TOP)/final/oeta_rmx.gds $(LANE)/final/rmx_lane_b.gds \
  $(TOP)/final/final.def $(LANE)/final/final.def $(LANE_ROUTED_VIEWS) \
  $(HANDOFF_VIEWS) $(HANDOFF_COMPARE) $(SPARE_TABLES) $(HANDOFF)/views.txt

handoff-views: $(HANDOFF_VIEWS)

handoff-compare: $(HANDOFF_COMPARE)

HANDOFF_INPUTS := $(TOP)/final/final.def $(TOP_SPEFS) $(LANE_ROUTED_VIEWS) $(TOP_CONSTRAINTS) $(KIT_SCRIPTS)

# timing models and the raw abstract, one session a corner
$(HANDOFF_LIBS) $(HANDOFF)/oeta_rmx.abstract.lef &: $(HANDOFF_INPUTS) flow/top_views.tcl
	@mkdir -p $(HANDOFF)/logs
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_corner,$$corner); \
	  OUT=$(HANDOFF) SPEF=$$spef SDC=constraints/oeta_rmx_func.sdc CORNER=$$corner $(TOP_SESSION) \
	    $(call layout,$(HANDOFF)/logs/views_$$corner.json,flow/top_views.tcl) > $(HANDOFF)/logs/views_$$corner.txt 2>&1 || exit 1; \
	done

# supply pins at the bumps, then the abstract read back against the def
$(HANDOFF)/oeta_rmx.lef: $(HANDOFF)/oeta_rmx.abstract.lef $(TOP)/final/final.def $(BUMPS) flow/abstract_supplies.py flow/bumps.py flow/check_abstract.tcl
	python3 flow/abstract_supplies.py $< --def $(TOP)/final/final.def --bumps $(BUMPS) --out $@.new
	LEF=$@.new DEF=$(TOP)/final/final.def \
	  $(call layout,$(HANDOFF)/logs/check_abstract.json,flow/check_abstract.tcl) > $(HANDOFF)/logs/check_abstract.txt 2>&1 \
	  || { grep FAIL $(HANDOFF)/logs/check_abstract.txt; exit 1; }
	grep PASS $(HANDOFF)/logs/check_abstract.txt
	mv $@.new $@

$(HANDOFF)/pin_order.txt: $(TOP)/final/final.def flow/pin_order.py
	@mkdir -p $(@D)
	python3 flow/pin_order.py $< --out $@

# constraints as chip integration reads them, one file a mode and corner,
# each read back as soon as it is written
$(HANDOFF_SDCS) &: $(HANDOFF_INPUTS) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)/sdc $(HANDOFF)/logs
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_corner,$$corner); \
	  OUT=$(HANDOFF)/sdc/oeta_rmx_$${mode}_$$corner.sdc SPEF=$$spef SDC=constraints/oeta_rmx_$$mode.sdc MODE=$$mode \
	    CORNER=$$corner $(TOP_SESSION) \
	    $(call layout,$(HANDOFF)/logs/sdc_$${mode}_$$corner.json,flow/handoff_sdc.tcl) > $(HANDOFF)/logs/sdc_$${mode}_$$corner.txt 2>&1 || exit 1; \
	done; done
	$(MAKE) --no-print-directory handoff-sdc-readback

# every hand-off SDC read back on the routed top with its corner's
# parasitics, against the committed constraints of its mode at that corner:
# the worst setup and hold slack, and then each end's slack without the
# credit for shared clock paths, which the file cannot carry at its ports.
# the file writes port delays to 0.1 ps, and a path between two ports can take
# that rounding twice. a difference above the tolerance, an end that only one
# side times, or anything dropped, defaulted or guessed while reading the file
# fails. it reads the files that are there and builds none
HANDOFF_READBACK ?= $(HANDOFF)/readback
HANDOFF_SDC_DIR ?= $(HANDOFF)/sdc
HANDOFF_READBACK_RUNS ?= $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner)))
HANDOFF_TOLERANCE := 0.1
HANDOFF_THREADS ?= 4

.PHONY: handoff-sdc-readback

# the partition's spare outputs are tied low inside it, so its timing views
# give them no arc (STA-9716); every other warning fails the readback
handoff-sdc-readback:
	@mkdir -p $(HANDOFF_READBACK)
	@status=0; for run in $(HANDOFF_READBACK_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; $(call handoff_corner,$$corner); \
	  file=$(HANDOFF_SDC_DIR)/oeta_rmx_$${mode}_$$corner.sdc; stem=$(HANDOFF_READBACK)/$${mode}_$$corner; \
	  SDC=constraints/oeta_rmx_$$mode.sdc OUT=$$stem.committed.tsv SPEF=$$spef CORNER=$$corner THREADS=$(HANDOFF_THREADS) \
	    $(TOP_SESSION) $(call layout_strict,$$stem.committed.json,flow/handoff_readback.tcl,STA-9716) > $$stem.committed.txt 2>&1 \
	    || { tail -3 $$stem.committed.txt; echo "FAIL  handoff sdc: committed constraints of $$mode at $$corner, see $$stem.committed.txt"; \
	    status=1; continue; }; \
	  test -s $$file || { echo "FAIL  handoff sdc: no file $$file"; status=1; continue; }; \
	  SDC=$$file REFERENCE=$$stem.committed.tsv TOLERANCE=$(HANDOFF_TOLERANCE) SPEF=$$spef CORNER=$$corner \
	    THREADS=$(HANDOFF_THREADS) $(TOP_SESSION) \
	    $(call layout_strict,$$stem.json,flow/handoff_readback.tcl,STA-9716) > $$stem.txt 2>&1 || status=1; \
	  grep -E '^(FAIL|PASS)  handoff sdc|^(over tolerance|unmatched)' $$stem.txt \
	    || { tail -3 $$stem.txt; echo "FAIL  handoff sdc: $$file, see $$stem.txt"; status=1; }; \
	  if grep WARNING $$stem.txt | grep -qv STA-9716; then grep WARNING $$stem.txt | grep -v STA-9716; status=1; fi; \
	done; exit $$status

# the model against the routed top, port by port
$(HANDOFF_COMPARE) &: $(HANDOFF_LIBS) $(HANDOFF)/oeta_rmx.lef flow/port_timing.tcl
	@mkdir -p $(HANDOFF)/compare
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_corner,$$corner); \
	  OUT=$(HANDOFF)/compare SPEF=$$spef CORNER=$$corner $(TOP_SESSION) \
	    $(call layout,$(HANDOFF)/logs/ports_top_$$corner.json,flow/port_timing.tcl) > $(HANDOFF)/logs/ports_top_$$corner.txt 2>&1 || exit 1; \
	  OUT=$(HANDOFF)/compare CORNER=$$corner VTS="$(VTS)" BLOCK_LEFS=$(HANDOFF)/oeta_rmx.lef BLOCK_LIBS= \
	    MODEL=$(HANDOFF)/oeta_rmx_$$name.lib NETLIST=$(TOP)/final/final.v TOP_TIMING=$(HANDOFF)/compare/ports_top_$$name.tsv \
	    $(call layout,$(HANDOFF)/logs/ports_model_$$corner.json,flow/port_timing.tcl) > $(HANDOFF)/logs/ports_model_$$corner.txt 2>&1 || exit 1; \
	done

# the listing of every view, each of which must exist
.PHONY: spare-tables
spare-tables: $(SPARE_TABLES)

# the spares that a metal-only fix used, marked in each level's table
SPARE_USED_TOP ?=
SPARE_USED_LANE ?=

$(SPARE_TABLES) &: $(TOP)/final/final.def $(LANE)/final/final.def $(LANE_ROUTED_VIEWS) flow/spare_tables.py checks/spares.py
	@mkdir -p $(HANDOFF)
	python3 flow/spare_tables.py --level oeta_rmx --netlist $(TOP)/final/final.v --def $(TOP)/final/final.def \
	  --partition-lef $(LANE)/final/views/rmx_lane_b.lef $(if $(SPARE_USED_TOP),--used $(SPARE_USED_TOP)) --out-dir $(HANDOFF)
	python3 flow/spare_tables.py --level rmx_lane_b --netlist $(LANE)/final/final.v --def $(LANE)/final/final.def \
	  $(if $(SPARE_USED_LANE),--used $(SPARE_USED_LANE)) --out-dir $(HANDOFF)

HANDOFF_LISTING := \
  "gds|$(TOP)/final/oeta_rmx.gds|gds-top" \
  "routed database|$(TOP)/final/final.odb|gds-top" \
  "routed def|$(TOP)/final/final.def|gds-top" \
  "netlist|$(TOP)/final/final.v|gds-top" \
  "abstract lef|$(HANDOFF)/oeta_rmx.lef|handoff-views" \
  $(foreach lib,$(HANDOFF_LIBS),"liberty|$(lib)|handoff-views") \
  $(foreach sdc,$(HANDOFF_SDCS),"sdc|$(sdc)|handoff-views") \
  "pin order|$(HANDOFF)/pin_order.txt|handoff-views" \
  "upf|upf/oeta_rmx.upf|" \
  $(foreach spef,$(TOP_SPEFS),"spef|$(spef)|extract-top") \
  "partition gds|$(LANE)/final/rmx_lane_b.gds|gds-lane_b" \
  "partition routed database|$(LANE)/final/final.odb|gds-lane_b" \
  "partition routed def|$(LANE)/final/final.def|gds-lane_b" \
  "partition netlist|$(LANE)/final/final.v|gds-lane_b" \
  $(foreach view,$(LANE_ROUTED_VIEWS),"partition view|$(view)|routed-views-lane_b") \
  $(foreach spef,$(LANE_SPEFS),"partition spef|$(spef)|extract-lane_b") \
  "model against layout|$(HANDOFF)/compare|handoff-compare" \
  "spare table|$(HANDOFF)/oeta_rmx_spares.csv|spare-tables" \
  "revision table|$(HANDOFF)/oeta_rmx_revision.csv|spare-tables" \
  "partition spare table|$(HANDOFF)/rmx_lane_b_spares.csv|spare-tables"

$(HANDOFF)/views.txt: $(HANDOFF_VIEWS) $(HANDOFF_COMPARE) $(SPARE_TABLES) FORCE
	@mkdir -p $(@D)
	@{ echo "# generated by flow/handoff.mk: the hand-off views of oeta_rmx, with the make target of each"; \
	  for entry in $(HANDOFF_LISTING); do \
	    kind=$${entry%%|*}; target=$${entry##*|}; path=$${entry#*|}; path=$${path%|*}; \
	    test -e $$path || { echo "missing $$kind: $$path" >&2; exit 1; }; \
	    printf '%-26s %-58s %s\n' "$$kind" "$$path" "$$target"; \
	  done; } > $@.new
	@mv $@.new $@
	@cat $@

# each check of the hand-off seen failing on a bad input
HANDOFF_CASES = $(or $(CHECKS),build/checks)/handoff_cases

check-cases: handoff-cases

handoff-cases: $(HANDOFF)/oeta_rmx.lef $(HANDOFF)/oeta_rmx.abstract.lef $(HANDOFF_SDCS)
	@mkdir -p $(HANDOFF_CASES)
	sed -f tests/cases/handoff_abstract_faults.sed $(HANDOFF)/oeta_rmx.lef > $(HANDOFF_CASES)/abstract_faults.lef
	! LEF=$(HANDOFF_CASES)/abstract_faults.lef DEF=$(TOP)/final/final.def \
	  $(call layout,$(HANDOFF_CASES)/check_abstract.json,flow/check_abstract.tcl) > $(HANDOFF_CASES)/check_abstract.txt 2>&1
	grep -q 'FAIL abstract: no pin time_count\[0\]' $(HANDOFF_CASES)/check_abstract.txt
	grep -q 'FAIL abstract: VDD_B has a shape on M8' $(HANDOFF_CASES)/check_abstract.txt
	! python3 flow/abstract_supplies.py $(HANDOFF)/oeta_rmx.abstract.lef --def tests/cases/bumps_misaligned.def \
	  --bumps $(BUMPS) --out $(HANDOFF_CASES)/misaligned.lef
	! python3 flow/pin_order.py tests/cases/handoff_pin_inside.def --out $(HANDOFF_CASES)/pin_order.txt
	$(MAKE) --no-print-directory handoff-sdc-cases

# the read-back on three bad copies of typical files, each of which must fail
# with its own line: a budget raised to 1000 ps, which the worst slack shows,
# one raised by under a picosecond on a port that is not the worst, and a
# budget on a port that does not exist. words: case, mode, corner, line
handoff_sdc_case = folder=$(HANDOFF_CASES)/$(1); file=oeta_rmx_$(2)_$(3).sdc; mkdir -p $$folder; \
  sed -f tests/cases/$(1).sed $(HANDOFF)/sdc/$$file > $$folder/$$file; \
  ! cmp -s $$folder/$$file $(HANDOFF)/sdc/$$file || { echo "FAIL  $(1) changes nothing"; exit 1; }; \
  ! $(MAKE) --no-print-directory handoff-sdc-readback HANDOFF_READBACK=$$folder HANDOFF_SDC_DIR=$$folder \
    HANDOFF_READBACK_RUNS=$(2):$(3) > $$folder/make.txt 2>&1 || { echo "FAIL  $(1) passed the read-back"; exit 1; }; \
  grep -E '$(4)' $$folder/make.txt $$folder/$(2)_$(3).txt || { echo "FAIL  $(1) failed for another reason"; exit 1; }

.PHONY: handoff-sdc-cases

handoff-sdc-cases:
	@$(call handoff_sdc_case,handoff_sdc_budget,func,TT,^FAIL  handoff sdc: .* setup worst -[0-9])
	@$(call handoff_sdc_case,handoff_sdc_port_budget,func_b_off,TT,^over tolerance$(comma) setup: u_time.count_pin)
	@$(call handoff_sdc_case,handoff_sdc_unknown_port,shift,TT,port .time_counter\*. not found)
