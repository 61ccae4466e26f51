include tools/tools.mk

BUILD := build/flow
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := rtl/rmx_pkg.sv $(filter-out rtl/rmx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# SLVT stays in, because without it the partition missed the clock by 163 ps
# at synthesis, and with it 8% of its cells are SLVT
VTS := L R SL
SHARED_CONSTRAINTS := constraints/port_drive.sdc constraints/margins.sdc
LANE_CONSTRAINTS := $(SHARED_CONSTRAINTS) $(sort $(wildcard constraints/rmx_lane_b_*.sdc constraints/lane_*.sdc))
TOP_CONSTRAINTS := $(SHARED_CONSTRAINTS) $(sort $(wildcard constraints/oeta_rmx_*.sdc constraints/top_*.sdc))
KIT_SCRIPTS := flow/kit.tcl flow/query.tcl

LANE := $(BUILD)/rmx_lane_b
TOP := $(BUILD)/oeta_rmx
LANE_VIEWS := $(LANE)/views/rmx_lane_b.lef $(LANE)/views/rmx_lane_b_slow.lib \
  $(LANE)/views/rmx_lane_b_typical.lib $(LANE)/views/rmx_lane_b_fast.lib

.PHONY: synth-lane_b floorplan-lane_b place-lane_b views-lane_b equiv-lane_b \
  synth-top floorplan-top place-top equiv-top pictures FORCE
synth-lane_b: $(LANE)/synth/synth.v
floorplan-lane_b: $(LANE)/floorplan/3_scan.odb
place-lane_b: $(LANE)/place/placed.def
views-lane_b: $(LANE_VIEWS)
equiv-lane_b: $(LANE)/equiv/pass
synth-top: $(TOP)/synth/synth.v
floorplan-top: $(TOP)/floorplan/3_scan.odb
place-top: $(TOP)/place/placed.def
equiv-top: $(TOP)/equiv/pass

# a stage is redone only when the content of its inputs or settings changes,
# so each stage depends on a stamp of their hashes that is rewritten only when
# it differs
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# rmx_lane_b
$(LANE)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(LANE_CONSTRAINTS) tools/synth.tcl,$(VTS))

$(LANE)/synth/synth.v: $(LANE)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,rmx_lane_b,$(@D),constraints/rmx_lane_b_func.sdc,$(VTS),,,$(RTL_FILES)) > $(@D)/log.txt 2>&1

$(LANE)/floorplan.stamp: $(LANE)/synth/synth.v FORCE
	$(call stamp,$(LANE)/synth/synth.v $(LANE_CONSTRAINTS) $(KIT_SCRIPTS) flow/floorplan.tcl \
	  flow/rmx_lane_b_floorplan.tcl flow/rmx_lane_b_grid.tcl flow/scan_swap.tcl,$(VTS))

$(LANE)/floorplan/3_scan.odb: $(LANE)/floorplan.stamp
	@mkdir -p $(@D)
	LEVEL=rmx_lane_b OUT=$(@D) NETLIST=$(LANE)/synth/synth.v SDC=constraints/rmx_lane_b_func.sdc \
	  CORNER=SS VTS="$(VTS)" BLOCK_LEFS= BLOCK_LIBS= \
	  $(call layout,$(@D)/run.json,flow/floorplan.tcl) > $(@D)/log.txt 2>&1

$(LANE)/place.stamp: $(LANE)/floorplan/3_scan.odb FORCE
	$(call stamp,$(LANE)/floorplan/3_scan.odb $(LANE_CONSTRAINTS) $(KIT_SCRIPTS) flow/place.tcl,$(VTS))

$(LANE)/place/placed.def: $(LANE)/place.stamp
	@mkdir -p $(@D)
	LEVEL=rmx_lane_b OUT=$(@D) FLOORPLAN_DB=$(LANE)/floorplan/3_scan.odb SDC=constraints/rmx_lane_b_func.sdc \
	  CORNER=SS VTS="$(VTS)" BLOCK_LEFS= BLOCK_LIBS= \
	  $(call layout_strict,$(@D)/run.json,flow/place.tcl) > $(@D)/log.txt 2>&1

$(LANE)/views.stamp: $(LANE)/place/placed.def FORCE
	$(call stamp,$(LANE)/place/placed.def $(LANE_CONSTRAINTS) $(KIT_SCRIPTS) flow/views.tcl,$(VTS))

# one session a corner, so that no view takes another corner's delays
$(LANE_VIEWS) &: $(LANE)/views.stamp
	@mkdir -p $(LANE)/views
	for corner in SS TT FF; do \
	  OUT=$(LANE)/views PLACED_DB=$(LANE)/place/5_placed.odb SDC=constraints/rmx_lane_b_func.sdc \
	    CORNER=$$corner VTS="$(VTS)" BLOCK_LEFS= BLOCK_LIBS= \
	    $(call layout,$(LANE)/views/run_$$corner.json,flow/views.tcl) > $(LANE)/views/log_$$corner.txt 2>&1 || exit 1; \
	done

$(LANE)/equiv/pass: $(LANE)/place/placed.def
	$(call equivalence,rmx_lane_b,$(LANE)/synth,$(LANE)/place/placed.v,$(LANE)/equiv) > $(LANE)/equiv.log 2>&1
	touch $@

# oeta_rmx, with the partition as a macro
$(TOP)/synth.stamp: $(LANE_VIEWS) FORCE
	$(call stamp,$(RTL_FILES) $(TOP_CONSTRAINTS) tools/synth.tcl $(LANE)/views/rmx_lane_b_slow.lib,$(VTS))

$(TOP)/synth/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,oeta_rmx,$(@D),constraints/oeta_rmx_func.sdc,$(VTS),rmx_lane_b,$(LANE)/views/rmx_lane_b_slow.lib,$(RTL_FILES)) > $(@D)/log.txt 2>&1

$(TOP)/floorplan.stamp: $(TOP)/synth/synth.v FORCE
	$(call stamp,$(TOP)/synth/synth.v $(LANE_VIEWS) $(TOP_CONSTRAINTS) $(KIT_SCRIPTS) flow/floorplan.tcl \
	  flow/oeta_rmx_floorplan.tcl flow/oeta_rmx_grid.tcl flow/scan_swap.tcl,$(VTS))

$(TOP)/floorplan/3_scan.odb: $(TOP)/floorplan.stamp
	@mkdir -p $(@D)
	LEVEL=oeta_rmx OUT=$(@D) NETLIST=$(TOP)/synth/synth.v SDC=constraints/oeta_rmx_func.sdc \
	  CORNER=SS VTS="$(VTS)" BLOCK_LEFS=$(LANE)/views/rmx_lane_b.lef BLOCK_LIBS=$(LANE)/views/rmx_lane_b_slow.lib \
	  $(call layout,$(@D)/run.json,flow/floorplan.tcl) > $(@D)/log.txt 2>&1

$(TOP)/place.stamp: $(TOP)/floorplan/3_scan.odb FORCE
	$(call stamp,$(TOP)/floorplan/3_scan.odb $(LANE_VIEWS) $(TOP_CONSTRAINTS) $(KIT_SCRIPTS) flow/place.tcl,$(VTS))

# the partition's scan outputs are constant until its chains are stitched, so
# its timing view has no arc to them
$(TOP)/place/placed.def: $(TOP)/place.stamp
	@mkdir -p $(@D)
	LEVEL=oeta_rmx OUT=$(@D) FLOORPLAN_DB=$(TOP)/floorplan/3_scan.odb SDC=constraints/oeta_rmx_func.sdc \
	  CORNER=SS VTS="$(VTS)" BLOCK_LEFS=$(LANE)/views/rmx_lane_b.lef BLOCK_LIBS=$(LANE)/views/rmx_lane_b_slow.lib \
	  $(call layout_strict,$(@D)/run.json,flow/place.tcl,STA-9716) > $(@D)/log.txt 2>&1

$(TOP)/equiv/pass: $(TOP)/place/placed.def
	$(call equivalence,oeta_rmx,$(TOP)/synth,$(TOP)/place/placed.v,$(TOP)/equiv,$(LANE)/views/rmx_lane_b_slow.lib) > $(TOP)/equiv.log 2>&1
	touch $@

# pictures of the placed levels
pictures: $(LANE)/place/placed.def $(TOP)/place/placed.def
	DEF=$(LANE)/place/placed.def IMAGE=$(LANE)/place/placed.png BLOCK_LEFS= \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LANE)/place/picture.log 2>&1
	DEF=$(TOP)/place/placed.def IMAGE=$(TOP)/place/placed.png BLOCK_LEFS=$(LANE)/views/rmx_lane_b.lef \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(TOP)/place/picture.log 2>&1
