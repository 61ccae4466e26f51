# release 1.4, changed in metal only on release 1.3's routed databases, which
# flow.mk still builds. The ECO stage of each level writes its final layout in
# a folder of its own, and the rules of flow.mk, extract.mk, handoff.mk and
# scan.mk take it on from there, called again with LANE and TOP set to it
ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_REVISION := 0x02
ECO_LANE := $(ECO)/rmx_lane_b
ECO_TOP := $(ECO)/oeta_rmx
BASE_LANE := $(BUILD)/rmx_lane_b
BASE_TOP := $(BUILD)/oeta_rmx
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/files.f tests/*.sv tests/*.svh sim/models/*.sv))
ECO_LANE_VIEWS := $(ECO_LANE)/final/views/rmx_lane_b.lef $(ECO_LANE)/final/views/rmx_lane_b_slow.lib \
  $(ECO_LANE)/final/views/rmx_lane_b_typical.lib $(ECO_LANE)/final/views/rmx_lane_b_fast.lib

# the rules of the ECO's own levels. The ECO stage writes the final layout,
# so the finish stage's stamp is taken as it stands, and never redone there
ECO_MAKE = $(MAKE) --no-print-directory LANE=$(ECO_LANE) TOP=$(ECO_TOP) \
  -o $(ECO_LANE)/final.stamp -o $(ECO_TOP)/final.stamp

ifneq ($(LANE),$(ECO_LANE))

.PHONY: eco eco-source eco-synth-lane_b eco-synth-top eco-plan-lane_b eco-plan-top eco-lane_b eco-top \
  eco-handoff eco-equiv-lane_b eco-equiv-top eco-checks

eco: eco-lane_b eco-top eco-handoff
eco-source: $(ECO_SOURCE)/applied
eco-synth-lane_b: $(ECO_LANE)/synth/synth.v
eco-synth-top: $(ECO_TOP)/synth/synth.v
eco-plan-lane_b: $(ECO_LANE)/plan/edits.tcl
eco-plan-top: $(ECO_TOP)/plan/edits.tcl
eco-equiv-lane_b: $(ECO_LANE)/equiv/pass
eco-equiv-top: $(ECO_TOP)/equiv/pass

# patched copy of the rtl, the testbench, the model and the check benches
$(ECO)/source.stamp: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES),)

$(ECO_SOURCE)/applied: $(ECO)/source.stamp
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp --parents $(ECO_COPIED) $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE).new -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $(ECO_SOURCE).new/applied
	rm -rf $(ECO_SOURCE)
	mv $(ECO_SOURCE).new $(ECO_SOURCE)

# synthesis of the patched rtl, which the ECO's netlists are proved against.
# The partition keeps its ports, so the top reads it as release 1.3's top
# synthesis did, from its placed views
$(ECO_LANE)/synth.stamp: $(ECO_SOURCE)/applied FORCE
	$(call stamp,$(ECO_RTL_FILES) $(LANE_CONSTRAINTS) tools/synth.tcl,$(VTS))

$(ECO_LANE)/synth/synth.v: $(ECO_LANE)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,rmx_lane_b,$(@D),constraints/rmx_lane_b_func.sdc,$(VTS),,,$(ECO_RTL_FILES)) > $(@D)/log.txt 2>&1

$(ECO_TOP)/synth.stamp: $(ECO_SOURCE)/applied $(LANE_VIEWS) FORCE
	$(call stamp,$(ECO_RTL_FILES) $(TOP_CONSTRAINTS) tools/synth.tcl $(BASE_LANE)/views/rmx_lane_b_slow.lib,$(VTS))

$(ECO_TOP)/synth/synth.v: $(ECO_TOP)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,oeta_rmx,$(@D),constraints/oeta_rmx_func.sdc,$(VTS),rmx_lane_b,$(BASE_LANE)/views/rmx_lane_b_slow.lib,$(ECO_RTL_FILES)) > $(@D)/log.txt 2>&1

# the edits of each level, planned on release 1.3's routed netlist and def
# the top's netlist names the partition, whose pins its abstract gives
eco_plan_lef = $(if $(filter oeta_rmx,$(1)),$(BASE_LANE)/final/views/rmx_lane_b.lef)

$(ECO)/%/plan.stamp: $(BUILD)/%/final/final.def FORCE
	$(call stamp,$(BUILD)/$*/final/final.v $(BUILD)/$*/final/final.def $(call eco_plan_lef,$*) flow/eco_plan.py checks/netlist.py,)

$(ECO)/%/plan/edits.tcl $(ECO)/%/plan/used_spares.csv: $(ECO)/%/plan.stamp
	@mkdir -p $(ECO)/$*/plan
	python3 flow/eco_plan.py --level $* --netlist $(BUILD)/$*/final/final.v --def $(BUILD)/$*/final/final.def \
	  $(addprefix --lef ,$(call eco_plan_lef,$*)) --revision $(ECO_REVISION) --out $(ECO)/$*/plan > $(ECO)/$*/plan/log.txt 2>&1 || { tail -5 $(ECO)/$*/plan/log.txt; exit 1; }

# stamps of a pattern rule are kept, so that an unchanged plan is not redone
.SECONDARY: $(ECO_LANE)/plan.stamp $(ECO_TOP)/plan.stamp $(ECO_LANE)/plan/used_spares.csv $(ECO_TOP)/plan/used_spares.csv

# the chains do not change, so the scan description and the scan checks read
# release 1.3's chain lists
$(ECO)/%/place/scan_chains.txt: $(BUILD)/%/place/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# the spare check after the ECO stage expects the new revision byte, holds the
# used spares to the plan's table and to their places in release 1.3, and at
# the top reads the ECO partition's abstract
$(ECO_LANE)/final/final.def $(ECO_TOP)/final/final.def: private SPARE_REVISION = $(ECO_REVISION)
$(ECO_LANE)/final/final.def: private SPARE_USED_LANE = $(ECO_LANE)/plan/used_spares.csv
$(ECO_LANE)/final/final.def: private SPARE_START_LANE = $(BASE_LANE)/final/final.def
$(ECO_TOP)/final/final.def: private SPARE_USED_TOP = $(ECO_TOP)/plan/used_spares.csv
$(ECO_TOP)/final/final.def: private SPARE_START_TOP = $(BASE_TOP)/final/final.def
$(ECO_TOP)/final/final.def: private SPARE_PARTITION_LEF = $(ECO_LANE)/final/views/rmx_lane_b.lef

# rmx_lane_b: the ECO stage on release 1.3's routed database
$(ECO_LANE)/eco.stamp: $(ECO_LANE)/plan/edits.tcl FORCE
	$(call stamp,$(ECO_LANE)/plan/edits.tcl $(ECO_LANE)/plan/plan.txt $(BASE_LANE)/final/final.odb $(BASE_LANE)/final/final.spef \
	  $(LANE_CONSTRAINTS) $(KIT_SCRIPTS) flow/eco.tcl,$(VTS))

$(ECO_LANE)/final/final.def: $(ECO_LANE)/eco.stamp
	@mkdir -p $(@D)
	LEVEL=rmx_lane_b OUT=$(@D) ROUTED_DB=$(BASE_LANE)/final/final.odb BASE_SPEF=$(BASE_LANE)/final/final.spef \
	  EDITS=$(ECO_LANE)/plan/edits.tcl PLAN_SUMMARY=$(ECO_LANE)/plan/plan.txt \
	  SDC=constraints/rmx_lane_b_func.sdc $(LANE_CORNERS) \
	  $(call layout,$(@D)/run.json,flow/eco.tcl) > $(@D)/log.txt 2>&1
	$(call stage_spares,rmx_lane_b,$(@D)/final)

eco-lane_b: $(ECO_LANE)/final/final.def $(ECO_LANE)/place/scan_chains.txt
	$(ECO_MAKE) gds-lane_b routed-views-lane_b

# oeta_rmx: the same on release 1.3's top, timed with the ECO partition's
# routed views
ECO_TOP_CORNERS := CORNER="SS FF" VTS="$(VTS)" BLOCK_LEFS=$(ECO_LANE)/final/views/rmx_lane_b.lef \
  BLOCK_LIBS_SS=$(ECO_LANE)/final/views/rmx_lane_b_slow.lib BLOCK_LIBS_FF=$(ECO_LANE)/final/views/rmx_lane_b_fast.lib

$(ECO_TOP)/eco.stamp: $(ECO_TOP)/plan/edits.tcl eco-lane_b FORCE
	$(call stamp,$(ECO_TOP)/plan/edits.tcl $(ECO_TOP)/plan/plan.txt $(BASE_TOP)/final/final.odb $(BASE_TOP)/final/final.spef \
	  $(ECO_LANE_VIEWS) $(TOP_CONSTRAINTS) \
	  $(KIT_SCRIPTS) flow/eco.tcl,$(VTS))

$(ECO_TOP)/final/final.def: $(ECO_TOP)/eco.stamp
	@mkdir -p $(@D)
	LEVEL=oeta_rmx OUT=$(@D) ROUTED_DB=$(BASE_TOP)/final/final.odb BASE_SPEF=$(BASE_TOP)/final/final.spef \
	  EDITS=$(ECO_TOP)/plan/edits.tcl PLAN_SUMMARY=$(ECO_TOP)/plan/plan.txt \
	  SDC=constraints/oeta_rmx_func.sdc $(ECO_TOP_CORNERS) \
	  $(call layout,$(@D)/run.json,flow/eco.tcl) > $(@D)/log.txt 2>&1
	$(call stage_spares,oeta_rmx,$(@D)/final)

eco-top: eco-lane_b $(ECO_TOP)/final/final.def $(ECO_TOP)/place/scan_chains.txt
	$(ECO_MAKE) gds-top

# extraction, hand-off views and scan description of release 1.4; the
# changed layers are counted against release 1.3's gds
eco-handoff: eco-top $(BASE_LANE)/final/rmx_lane_b.gds $(BASE_TOP)/final/oeta_rmx.gds
	$(ECO_MAKE) extract handoff scan-description

# the used spares and the changed nets' wires over each level, and the
# committed copies
ECO_PICTURE_LEFS := $(filter-out %tech_1x_201209.lef,$(KIT_LEFS))

.PHONY: eco-pictures eco-doc-pictures
eco-pictures: $(ECO_LANE)/final/eco_changes.png $(ECO_TOP)/final/eco_changes.png

$(ECO_LANE)/final/eco_changes.png: $(ECO_LANE)/final/final.def $(ECO_LANE)/plan/used_spares.csv flow/eco_picture.py
	python3 flow/eco_picture.py --start $(BASE_LANE)/final/final.def --eco $< --used $(ECO_LANE)/plan/used_spares.csv \
	  --changed $(@D)/changed_nets.txt --lef $(ECO_PICTURE_LEFS) --image $@ --list $(@D)/eco_changes.txt

$(ECO_TOP)/final/eco_changes.png: $(ECO_TOP)/final/final.def $(ECO_TOP)/plan/used_spares.csv flow/eco_picture.py
	python3 flow/eco_picture.py --start $(BASE_TOP)/final/final.def --eco $< --used $(ECO_TOP)/plan/used_spares.csv \
	  --changed $(@D)/changed_nets.txt --lef $(ECO_PICTURE_LEFS) --block-lef $(ECO_LANE)/final/views/rmx_lane_b.lef \
	  --image $@ --list $(@D)/eco_changes.txt

eco-doc-pictures: eco-pictures
	convert $(ECO_TOP)/final/eco_changes.png -resize 600x -colors 64 -strip doc/pictures/oeta_rmx_eco_changes.png
	convert $(ECO_LANE)/final/eco_changes.png -resize 600x -colors 64 -strip doc/pictures/rmx_lane_b_eco_changes.png

# each ECO netlist against the synthesis of the patched rtl. On a routed
# netlist the job ends with no answer, the base's too: the clock tree's
# cloned gates have no partner in the synthesis, and the search runs out of
# time (run 030). Sign-off's equivalence and rtl checks of the ECO
# configurations prove these netlists, so make signoff leaves the job out
$(ECO_LANE)/equiv.stamp: eco-lane_b $(ECO_LANE)/synth/synth.v FORCE
	$(call stamp,$(ECO_LANE)/synth/synth.v $(ECO_LANE)/final/final.v,)

$(ECO_LANE)/equiv/pass: $(ECO_LANE)/equiv.stamp
	$(call equivalence_scan,rmx_lane_b,$(ECO_LANE)/synth,$(ECO_LANE)/final/final.v,$(ECO_LANE)/equiv,,clk) > $(ECO_LANE)/equiv.log 2>&1
	touch $@

$(ECO_TOP)/equiv.stamp: eco-top $(ECO_TOP)/synth/synth.v FORCE
	$(call stamp,$(ECO_TOP)/synth/synth.v $(ECO_TOP)/final/final.v $(ECO_LANE)/final/views/rmx_lane_b_slow.lib,)

$(ECO_TOP)/equiv/pass: $(ECO_TOP)/equiv.stamp
	$(call equivalence_scan,oeta_rmx,$(ECO_TOP)/synth,$(ECO_TOP)/final/final.v,$(ECO_TOP)/equiv,$(ECO_LANE)/final/views/rmx_lane_b_slow.lib,clk pclk) > $(ECO_TOP)/equiv.log 2>&1
	touch $@

# the project's checks on the ECO's layouts, with the patched rtl, bench and
# model and the new revision byte, then the layer comparison with release
# 1.3's gds, which runs from the base's folders. The ECO has no clock tree
# stage, so the skew checks read the final databases. The power table reads
# each level's sign-off run under the level's own name, so the ECO's runs are
# linked there
ECO_CHECKS := build/checks_eco
ECO_POWER_SIGNOFF := $(ECO)/signoff
ECO_CHECK_VARIABLES := CHECKS=$(ECO_CHECKS) CHECK_SOURCE=$(ECO_SOURCE) CHECK_REVISION=$(ECO_REVISION) \
  SPARE_REVISION=$(ECO_REVISION) SPARE_PARTITION_LEF=$(ECO_LANE)/final/views/rmx_lane_b.lef \
  SKEW_LANE_DB=$(ECO_LANE)/final/final.odb SKEW_TOP_DB=$(ECO_TOP)/final/final.odb POWER_SIGNOFF=$(ECO_POWER_SIGNOFF) BENCH_DESIGN=designs/oeta_rmx_eco.json

eco-checks: $(ECO_SOURCE)/applied $(ECO_LANE)/synth/synth.v $(ECO_TOP)/synth/synth.v
	@mkdir -p $(ECO_POWER_SIGNOFF)
	ln -sfn $(abspath build/signoff/rmx_lane_b_eco) $(ECO_POWER_SIGNOFF)/rmx_lane_b
	ln -sfn $(abspath build/signoff/oeta_rmx_eco) $(ECO_POWER_SIGNOFF)/oeta_rmx
	status=0; \
	$(ECO_MAKE) -k checks check-mbist-cases $(ECO_CHECK_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory check-gds-layers CHECKS=$(ECO_CHECKS) GDS_ECO_LANE=$(ECO_LANE)/final/rmx_lane_b.gds \
	  GDS_ECO_TOP=$(ECO_TOP)/final/oeta_rmx.gds || status=1; \
	$(MAKE) --no-print-directory check-eco-faults CHECKS=$(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-power-lost CHECKS=$(ECO_CHECKS) || status=1; \
	exit $$status

else

# the ECO's hand-off: the views of release 1.3's hand-off, each level's used
# spares, changed nets and changed layers, and the scan descriptions. The
# checks on these levels also read the used spares and the start layouts
SPARE_USED_LANE := $(LANE)/plan/used_spares.csv
SPARE_USED_TOP := $(TOP)/plan/used_spares.csv
SPARE_START_LANE := $(BASE_LANE)/final/final.def
SPARE_START_TOP := $(BASE_TOP)/final/final.def
ECO_CHANGED_LAYERS := $(HANDOFF)/rmx_lane_b_changed_layers.tsv $(HANDOFF)/oeta_rmx_changed_layers.tsv

$(SPARE_TABLES): $(SPARE_USED_LANE) $(SPARE_USED_TOP)

# the list of the layer comparison with release 1.3's gds, every shape of the
# level with the partition inside the top. Its verdict is the checks' to give,
# so a list is kept when the comparison fails, and only a comparison that
# wrote none fails here
changed_layers = $(call gds_layers,$(1),$(2),$(3),$(basename $(4))); status=$$?; grep '^FAIL' $(basename $(4)).txt; \
  test $$status -le 1 -a -s $(4) || { tail -3 $(basename $(4)).txt; exit 1; }

$(HANDOFF)/rmx_lane_b_changed_layers.tsv: $(BASE_LANE)/final/rmx_lane_b.gds $(LANE)/final/rmx_lane_b.gds checks/gds_layers.py
	@mkdir -p $(@D)
	@$(call changed_layers,$<,$(word 2,$^),rmx_lane_b,$@)

$(HANDOFF)/oeta_rmx_changed_layers.tsv: $(BASE_TOP)/final/oeta_rmx.gds $(TOP)/final/oeta_rmx.gds checks/gds_layers.py
	@mkdir -p $(@D)
	@$(call changed_layers,$<,$(word 2,$^),oeta_rmx,$@)

handoff: $(ECO_CHANGED_LAYERS)

$(HANDOFF)/views.txt: $(ECO_CHANGED_LAYERS) $(SCAN_DESCRIPTION_LANE) $(SCAN_DESCRIPTION_TOP)

HANDOFF_LISTING += \
  "scan description|$(SCAN_DESCRIPTION_TOP)|eco-handoff" \
  "partition scan description|$(SCAN_DESCRIPTION_LANE)|eco-handoff" \
  "used spares|$(SPARE_USED_TOP)|eco-top" \
  "partition used spares|$(SPARE_USED_LANE)|eco-lane_b" \
  "changed nets|$(TOP)/final/changed_nets.txt|eco-top" \
  "partition changed nets|$(LANE)/final/changed_nets.txt|eco-lane_b" \
  "changed layers|$(HANDOFF)/oeta_rmx_changed_layers.tsv|eco-handoff" \
  "partition changed layers|$(HANDOFF)/rmx_lane_b_changed_layers.tsv|eco-handoff"

# the listing names the targets that build the ECO's views, not the base's
ECO_LISTING_TARGETS := gds-top:eco-top gds-lane_b:eco-lane_b routed-views-lane_b:eco-lane_b \
  extract-top:eco-handoff extract-lane_b:eco-handoff handoff-views:eco-handoff handoff-compare:eco-handoff \
  spare-tables:eco-handoff
$(foreach pair,$(ECO_LISTING_TARGETS),$(eval HANDOFF_LISTING := $(patsubst \
  %|$(firstword $(subst :, ,$(pair)))",%|$(lastword $(subst :, ,$(pair)))",$(HANDOFF_LISTING))))

endif
