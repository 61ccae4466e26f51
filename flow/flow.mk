include tools/tools.mk

BUILD := build/flow
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := rtl/rmx_pkg.sv $(filter-out rtl/rmx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# every threshold is read for the layout, whose repairs offer SLVT only to
# the ends that LVT and RVT leave failing; synthesis maps to LVT and RVT
VTS := L R SL
SYNTH_VTS := L R
SHARED_CONSTRAINTS := constraints/port_drive.sdc constraints/margins.sdc
LANE_CONSTRAINTS := $(SHARED_CONSTRAINTS) $(sort $(wildcard constraints/rmx_lane_b_*.sdc constraints/lane_*.sdc))
TOP_CONSTRAINTS := $(SHARED_CONSTRAINTS) $(sort $(wildcard constraints/oeta_rmx_*.sdc constraints/top_*.sdc))
KIT_SCRIPTS := flow/kit.tcl flow/query.tcl tools/layout_hooks.tcl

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

# the spare check on a stage's netlist and def (level, their path without
# the extension); a stage whose spares fail it is not kept
stage_spares = $(call spare_check,$(1),$(2).v,$(2).def) > $(2)_spares.txt 2>&1 \
  || { grep FAIL $(2)_spares.txt; rm -f $@; exit 1; }

# rmx_lane_b
$(LANE)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(LANE_CONSTRAINTS) tools/synth.tcl,$(SYNTH_VTS))

$(LANE)/synth/synth.v: $(LANE)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,rmx_lane_b,$(@D),constraints/rmx_lane_b_func.sdc,$(SYNTH_VTS),,,$(RTL_FILES)) > $(@D)/log.txt 2>&1

$(LANE)/floorplan.stamp: $(LANE)/synth/synth.v FORCE
	$(call stamp,$(LANE)/synth/synth.v $(LANE_CONSTRAINTS) $(KIT_SCRIPTS) flow/floorplan.tcl \
	  flow/rmx_lane_b_floorplan.tcl flow/rmx_lane_b_grid.tcl flow/scan_swap.tcl,$(VTS))

$(LANE)/floorplan/3_scan.odb: $(LANE)/floorplan.stamp
	@mkdir -p $(@D)
	LEVEL=rmx_lane_b OUT=$(@D) NETLIST=$(LANE)/synth/synth.v SDC=constraints/rmx_lane_b_func.sdc \
	  CORNER=SS VTS="$(VTS)" BLOCK_LEFS= BLOCK_LIBS= \
	  $(call layout,$(@D)/run.json,flow/floorplan.tcl) > $(@D)/log.txt 2>&1

$(LANE)/place.stamp: $(LANE)/floorplan/3_scan.odb FORCE
	$(call stamp,$(LANE)/floorplan/3_scan.odb $(LANE_CONSTRAINTS) $(KIT_SCRIPTS) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl,$(VTS))

$(LANE)/place/placed.def: $(LANE)/place.stamp
	@mkdir -p $(@D)
	LEVEL=rmx_lane_b OUT=$(@D) FLOORPLAN_DB=$(LANE)/floorplan/3_scan.odb SDC=constraints/rmx_lane_b_func.sdc \
	  CORNER=SS VTS="$(VTS)" BLOCK_LEFS= BLOCK_LIBS= \
	  $(call layout_strict,$(@D)/run.json,flow/place.tcl) > $(@D)/log.txt 2>&1
	$(call stage_spares,rmx_lane_b,$(@D)/placed)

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
	$(call equivalence_scan,rmx_lane_b,$(LANE)/synth,$(LANE)/place/placed.v,$(LANE)/equiv,,clk) > $(LANE)/equiv.log 2>&1
	touch $@

# oeta_rmx, with the partition as a macro
$(TOP)/synth.stamp: $(LANE_VIEWS) FORCE
	$(call stamp,$(RTL_FILES) $(TOP_CONSTRAINTS) tools/synth.tcl $(LANE)/views/rmx_lane_b_slow.lib,$(SYNTH_VTS))

$(TOP)/synth/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,oeta_rmx,$(@D),constraints/oeta_rmx_func.sdc,$(SYNTH_VTS),rmx_lane_b,$(LANE)/views/rmx_lane_b_slow.lib,$(RTL_FILES)) > $(@D)/log.txt 2>&1

$(TOP)/floorplan.stamp: $(TOP)/synth/synth.v FORCE
	$(call stamp,$(TOP)/synth/synth.v $(LANE_VIEWS) $(TOP_CONSTRAINTS) $(KIT_SCRIPTS) flow/floorplan.tcl \
	  flow/oeta_rmx_floorplan.tcl flow/oeta_rmx_pins.tcl flow/oeta_rmx_grid.tcl flow/oeta_rmx_supplies.tcl flow/scan_swap.tcl,$(VTS))

$(TOP)/floorplan/3_scan.odb: $(TOP)/floorplan.stamp
	@mkdir -p $(@D)
	LEVEL=oeta_rmx OUT=$(@D) NETLIST=$(TOP)/synth/synth.v SDC=constraints/oeta_rmx_func.sdc \
	  CORNER=SS VTS="$(VTS)" BLOCK_LEFS=$(LANE)/views/rmx_lane_b.lef BLOCK_LIBS=$(LANE)/views/rmx_lane_b_slow.lib \
	  $(call layout,$(@D)/run.json,flow/floorplan.tcl) > $(@D)/log.txt 2>&1

$(TOP)/place.stamp: $(TOP)/floorplan/3_scan.odb FORCE
	$(call stamp,$(TOP)/floorplan/3_scan.odb $(LANE_VIEWS) $(TOP_CONSTRAINTS) $(KIT_SCRIPTS) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl,$(VTS))

# the partition's scan outputs are constant until its chains are stitched, so
# its timing view has no arc to them
$(TOP)/place/placed.def: $(TOP)/place.stamp
	@mkdir -p $(@D)
	LEVEL=oeta_rmx OUT=$(@D) FLOORPLAN_DB=$(TOP)/floorplan/3_scan.odb SDC=constraints/oeta_rmx_func.sdc \
	  CORNER=SS VTS="$(VTS)" BLOCK_LEFS=$(LANE)/views/rmx_lane_b.lef BLOCK_LIBS=$(LANE)/views/rmx_lane_b_slow.lib \
	  $(call layout_strict,$(@D)/run.json,flow/place.tcl,STA-9716) > $(@D)/log.txt 2>&1
	$(call stage_spares,oeta_rmx,$(@D)/placed)

$(TOP)/equiv/pass: $(TOP)/place/placed.def
	$(call equivalence_scan,oeta_rmx,$(TOP)/synth,$(TOP)/place/placed.v,$(TOP)/equiv,$(LANE)/views/rmx_lane_b_slow.lib,clk pclk) > $(TOP)/equiv.log 2>&1
	touch $@

# the same job must catch each fault that a case plants in the placed netlist:
# a clamp gate changed, and a clock gate rebuilt from a logic gate
FAULTS := $(TOP)/equiv_faults

.PHONY: equiv-top-faults
equiv-top-faults: $(TOP)/place/placed.def tests/cases/equiv_clamp_or.sed tests/cases/equiv_clock_gate_oa21.pl
	@mkdir -p $(FAULTS)
	sed -f tests/cases/equiv_clamp_or.sed $(TOP)/place/placed.v > $(FAULTS)/clamp_or.v
	test "$$(diff $(TOP)/place/placed.v $(FAULTS)/clamp_or.v | grep -c '^>')" -eq 1
	$(call equivalence_scan_differs,oeta_rmx,$(TOP)/synth,$(FAULTS)/clamp_or.v,$(FAULTS)/clamp_or,$(LANE)/views/rmx_lane_b_slow.lib,clk pclk) > $(FAULTS)/clamp_or.log 2>&1
	perl -0p tests/cases/equiv_clock_gate_oa21.pl $(TOP)/place/placed.v > $(FAULTS)/clock_gate_oa21.v
	test "$$(diff $(TOP)/place/placed.v $(FAULTS)/clock_gate_oa21.v | grep -c '^>')" -eq 4
	$(call equivalence_scan_not_plain,oeta_rmx,$(TOP)/synth,$(FAULTS)/clock_gate_oa21.v,$(FAULTS)/clock_gate_oa21,$(LANE)/views/rmx_lane_b_slow.lib,clk pclk) > $(FAULTS)/clock_gate_oa21.log 2>&1

# the bump map and the supply feed points that sign-off takes from it; the
# mesh under the bumps is drawn with the floorplan, so the placed layout serves
BUMPS := signoff/oeta_rmx_bumps.toml
.PHONY: bumps check-bumps
bumps: $(TOP)/place/placed.def $(LANE_VIEWS)
	python3 flow/bumps.py $(TOP)/place/placed.def --partition-lef $(LANE)/views/rmx_lane_b.lef --out $(BUMPS)

# the committed map must be the one that the layout gives
check-bumps: $(TOP)/place/placed.def $(LANE_VIEWS)
	python3 flow/bumps.py $(TOP)/place/placed.def --partition-lef $(LANE)/views/rmx_lane_b.lef --out $(TOP)/place/bumps.toml
	cmp $(TOP)/place/bumps.toml $(BUMPS)

# pictures of the placed levels
pictures: $(LANE)/place/placed.def $(TOP)/place/placed.def
	DEF=$(LANE)/place/placed.def IMAGE=$(LANE)/place/placed.png BLOCK_LEFS= \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LANE)/place/picture.log 2>&1
	DEF=$(TOP)/place/placed.def IMAGE=$(TOP)/place/placed.png BLOCK_LEFS=$(LANE)/views/rmx_lane_b.lef \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(TOP)/place/picture.log 2>&1

# clock tree, routing and the finished layout; both corners in one session,
# the slow one for setup and the fast one for hold
.PHONY: cts-lane_b route-lane_b gds-lane_b routed-views-lane_b cts-top route-top gds-top

LANE_ROUTED_VIEWS := $(LANE)/final/views/rmx_lane_b.lef $(LANE)/final/views/rmx_lane_b_slow.lib \
  $(LANE)/final/views/rmx_lane_b_typical.lib $(LANE)/final/views/rmx_lane_b_fast.lib
KIT_GDS := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VTS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram7_64x21 fakeram7_128x64 fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)

# the kit's gds merged into the routed def, with the platform's layer map;
# cells stay instances, and the srams, which have no layout, stay empty
stream = klayout -zz -rd def_file=$(1) -rd out=$(2) -rd top=$(3) -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  -rd lefs="$(abspath $(KIT_LEFS) $(4))" -rd gds="$(KIT_GDS) $(5)" -r flow/stream.py

cts-lane_b: $(LANE)/cts/6_cts.odb
route-lane_b: $(LANE)/route/8_route.odb
gds-lane_b: $(LANE)/final/rmx_lane_b.gds
routed-views-lane_b: $(LANE_ROUTED_VIEWS)

LANE_CORNERS := CORNER="SS FF" VTS="$(VTS)" BLOCK_LEFS= BLOCK_LIBS_SS= BLOCK_LIBS_FF=

$(LANE)/cts.stamp: $(LANE)/place/placed.def FORCE
	$(call stamp,$(LANE)/place/5_placed.odb $(LANE_CONSTRAINTS) $(KIT_SCRIPTS) flow/cts.tcl,$(VTS))

$(LANE)/cts/6_cts.odb: $(LANE)/cts.stamp
	@mkdir -p $(@D)
	LEVEL=rmx_lane_b OUT=$(@D) PLACED_DB=$(LANE)/place/5_placed.odb SDC=constraints/rmx_lane_b_func.sdc $(LANE_CORNERS) \
	  $(call layout,$(@D)/run.json,flow/cts.tcl) > $(@D)/log.txt 2>&1
	$(call stage_spares,rmx_lane_b,$(@D)/6_cts)

$(LANE)/route.stamp: $(LANE)/cts/6_cts.odb FORCE
	$(call stamp,$(LANE)/cts/6_cts.odb $(LANE_CONSTRAINTS) $(KIT_SCRIPTS) flow/route.tcl,$(VTS))

$(LANE)/route/8_route.odb: $(LANE)/route.stamp
	@mkdir -p $(@D)
	LEVEL=rmx_lane_b OUT=$(@D) CTS_DB=$(LANE)/cts/6_cts.odb SDC=constraints/rmx_lane_b_func.sdc $(LANE_CORNERS) \
	  $(call layout,$(@D)/run.json,flow/route.tcl) > $(@D)/log.txt 2>&1
	$(call stage_spares,rmx_lane_b,$(@D)/8_route)

$(LANE)/final.stamp: $(LANE)/route/8_route.odb FORCE
	$(call stamp,$(LANE)/route/8_route.odb $(LANE_CONSTRAINTS) $(KIT_SCRIPTS) flow/finish.tcl,$(VTS))

$(LANE)/final/final.def: $(LANE)/final.stamp
	@mkdir -p $(@D)
	LEVEL=rmx_lane_b OUT=$(@D) ROUTED_DB=$(LANE)/route/8_route.odb SDC=constraints/rmx_lane_b_func.sdc $(LANE_CORNERS) \
	  $(call layout,$(@D)/run.json,flow/finish.tcl) > $(@D)/log.txt 2>&1
	$(call stage_spares,rmx_lane_b,$(@D)/final)

# files that a stage writes beside its target
$(LANE)/place/5_placed.odb $(LANE)/place/scan_chains.txt: $(LANE)/place/placed.def ;
$(TOP)/place/5_placed.odb $(TOP)/place/scan_chains.txt: $(TOP)/place/placed.def ;
$(LANE)/final/final.odb: $(LANE)/final/final.def ;
$(TOP)/final/final.odb: $(TOP)/final/final.def ;

$(LANE)/gds.stamp: $(LANE)/final/final.def FORCE
	$(call stamp,$(LANE)/final/final.def flow/stream.py,$(VTS))

$(LANE)/final/rmx_lane_b.gds: $(LANE)/gds.stamp
	$(call stream,$(LANE)/final/final.def,$@,rmx_lane_b,,) > $(LANE)/final/stream.log 2>&1

# the partition as the top sees it once routed: its tree's latency, extracted
# wires, one session a corner
$(LANE)/routed_views.stamp: $(LANE)/final/final.def FORCE
	$(call stamp,$(LANE)/final/final.def $(LANE_CONSTRAINTS) $(KIT_SCRIPTS) flow/views.tcl,$(VTS))

$(LANE_ROUTED_VIEWS) &: $(LANE)/routed_views.stamp
	@mkdir -p $(LANE)/final/views
	for corner in SS TT FF; do \
	  OUT=$(LANE)/final/views PLACED_DB=$(LANE)/final/final.odb SPEF=$(LANE)/final/final.spef SDC=constraints/rmx_lane_b_func.sdc \
	    CORNER=$$corner VTS="$(VTS)" BLOCK_LEFS= BLOCK_LIBS= \
	    $(call layout,$(LANE)/final/views/run_$$corner.json,flow/views.tcl) > $(LANE)/final/views/log_$$corner.txt 2>&1 || exit 1; \
	done

# oeta_rmx from its clock tree on, with the routed partition's views
TOP_CORNERS := CORNER="SS FF" VTS="$(VTS)" BLOCK_LEFS=$(LANE)/final/views/rmx_lane_b.lef \
  BLOCK_LIBS_SS=$(LANE)/final/views/rmx_lane_b_slow.lib BLOCK_LIBS_FF=$(LANE)/final/views/rmx_lane_b_fast.lib

cts-top: $(TOP)/cts/6_cts.odb
route-top: $(TOP)/route/8_route.odb
gds-top: $(TOP)/final/oeta_rmx.gds

# the top starts from the placed def, so that the partition takes the routed
# abstract, whose obstructions cover every layer that its routing uses
$(TOP)/cts.stamp: $(TOP)/place/placed.def $(LANE_ROUTED_VIEWS) FORCE
	$(call stamp,$(TOP)/place/placed.def $(LANE_ROUTED_VIEWS) $(LANE)/cts/clock_latency.txt $(TOP_CONSTRAINTS) $(KIT_SCRIPTS) flow/cts.tcl flow/oeta_rmx_supplies.tcl,$(VTS))

$(TOP)/cts/6_cts.odb: $(TOP)/cts.stamp
	@mkdir -p $(@D)
	LEVEL=oeta_rmx OUT=$(@D) PLACED_DEF=$(TOP)/place/placed.def SDC=constraints/oeta_rmx_func.sdc $(TOP_CORNERS) \
	  BLOCK_CLOCKS=$(LANE)/cts/clock_latency.txt $(call layout,$(@D)/run.json,flow/cts.tcl) > $(@D)/log.txt 2>&1
	$(call stage_spares,oeta_rmx,$(@D)/6_cts)

$(TOP)/route.stamp: $(TOP)/cts/6_cts.odb FORCE
	$(call stamp,$(TOP)/cts/6_cts.odb $(TOP_CONSTRAINTS) $(KIT_SCRIPTS) flow/route.tcl,$(VTS))

$(TOP)/route/8_route.odb: $(TOP)/route.stamp
	@mkdir -p $(@D)
	LEVEL=oeta_rmx OUT=$(@D) CTS_DB=$(TOP)/cts/6_cts.odb SDC=constraints/oeta_rmx_func.sdc $(TOP_CORNERS) \
	  $(call layout,$(@D)/run.json,flow/route.tcl) > $(@D)/log.txt 2>&1
	$(call stage_spares,oeta_rmx,$(@D)/8_route)

$(TOP)/final.stamp: $(TOP)/route/8_route.odb FORCE
	$(call stamp,$(TOP)/route/8_route.odb $(TOP_CONSTRAINTS) $(KIT_SCRIPTS) flow/finish.tcl,$(VTS))

$(TOP)/final/final.def: $(TOP)/final.stamp
	@mkdir -p $(@D)
	LEVEL=oeta_rmx OUT=$(@D) ROUTED_DB=$(TOP)/route/8_route.odb SDC=constraints/oeta_rmx_func.sdc $(TOP_CORNERS) \
	  $(call layout,$(@D)/run.json,flow/finish.tcl) > $(@D)/log.txt 2>&1
	$(call stage_spares,oeta_rmx,$(@D)/final)

$(TOP)/gds.stamp: $(TOP)/final/final.def $(LANE)/final/rmx_lane_b.gds FORCE
	$(call stamp,$(TOP)/final/final.def $(LANE)/final/rmx_lane_b.gds $(LANE)/final/views/rmx_lane_b.lef flow/stream.py,$(VTS))

$(TOP)/final/oeta_rmx.gds: $(TOP)/gds.stamp
	$(call stream,$(TOP)/final/final.def,$@,oeta_rmx,$(LANE)/final/views/rmx_lane_b.lef,$(abspath $(LANE)/final/rmx_lane_b.gds)) > $(TOP)/final/stream.log 2>&1

# pictures of the routed levels
.PHONY: pictures-final
pictures-final: $(LANE)/final/final.def $(TOP)/final/final.def
	DEF=$(LANE)/final/final.def IMAGE=$(LANE)/final/final.png BLOCK_LEFS= \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LANE)/final/picture.log 2>&1
	DEF=$(TOP)/final/final.def IMAGE=$(TOP)/final/final.png BLOCK_LEFS=$(LANE)/final/views/rmx_lane_b.lef \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(TOP)/final/picture.log 2>&1

# the committed pictures of the README and the plan, reduced from the routed
# ones to a few hundred pixels and a palette, so that each stays small
.PHONY: doc-pictures
doc-pictures: pictures-final
	convert $(TOP)/final/final.png -resize 600x -colors 128 -strip doc/pictures/oeta_rmx_routed.png
	convert $(LANE)/final/final.png -resize 600x -colors 128 -strip doc/pictures/rmx_lane_b_routed.png

# hold buffers at SRAM inputs of each routed level, for the run records
.PHONY: sram-hold-buffers
sram-hold-buffers: $(LANE)/final/final.odb $(TOP)/final/final.odb
	@ROUTED_DB=$(LANE)/final/final.odb CORNER=SS VTS="$(VTS)" BLOCK_LEFS= BLOCK_LIBS= \
	  $(call layout,$(LANE)/final/sram_hold.json,flow/sram_hold_buffers.tcl) > $(LANE)/final/sram_hold.txt 2>&1 \
	  || { tail -5 $(LANE)/final/sram_hold.txt; exit 1; }
	@grep '^sram hold' $(LANE)/final/sram_hold.txt | sed 's/^/rmx_lane_b: /'
	@ROUTED_DB=$(TOP)/final/final.odb CORNER=SS VTS="$(VTS)" BLOCK_LEFS=$(LANE)/final/views/rmx_lane_b.lef BLOCK_LIBS= \
	  $(call layout,$(TOP)/final/sram_hold.json,flow/sram_hold_buffers.tcl) > $(TOP)/final/sram_hold.txt 2>&1 \
	  || { tail -5 $(TOP)/final/sram_hold.txt; exit 1; }
	@grep '^sram hold' $(TOP)/final/sram_hold.txt | sed 's/^/oeta_rmx: /'

# a metal-only change on a copy of the routed top, for the next release:
# the revision byte moved from the base's 0x02 to 0x03 and spare crossing 0
# wired into a spare NAND2, then judged against the routed top for base
# layers, routing and rules, and its revision cells read back for 0x03. The
# spare check fails on the used NAND2, which no table lists here, so only its
# revision line is taken. The trial's layout is not part of the release
TRIAL := $(TOP)/metal_trial
TRIAL_REVISION := 0x03
.PHONY: metal-trial
metal-trial: $(TOP)/final/final.def $(LANE)/final/rmx_lane_b.gds $(LANE_ROUTED_VIEWS)
	@mkdir -p $(TRIAL)
	OUT=$(TRIAL) ROUTED_DB=$(TOP)/final/final.odb REVISION=$(TRIAL_REVISION) CORNER=SS VTS="$(VTS)" \
	  BLOCK_LEFS=$(LANE)/final/views/rmx_lane_b.lef BLOCK_LIBS=$(LANE)/final/views/rmx_lane_b_slow.lib \
	  $(call layout,$(TRIAL)/run.json,flow/metal_trial.tcl) > $(TRIAL)/log.txt 2>&1
	grep '^metal trial\|^revision bit\|^spare crossing' $(TRIAL)/log.txt
	python3 checks/spares.py --level oeta_rmx --netlist $(TRIAL)/trial.v --def $(TRIAL)/trial.def --revision $(TRIAL_REVISION) \
	  --partition-lef $(LANE)/final/views/rmx_lane_b.lef > $(TRIAL)/spares.txt 2>&1 || true
	grep '^spares PASS  revision cells: .*byte $(TRIAL_REVISION) (expected $(TRIAL_REVISION))' $(TRIAL)/spares.txt
	$(call stream,$(TRIAL)/trial.def,$(TRIAL)/oeta_rmx.gds,oeta_rmx,$(LANE)/final/views/rmx_lane_b.lef,$(abspath $(LANE)/final/rmx_lane_b.gds)) > $(TRIAL)/stream.log 2>&1
	signoff run signoff/oeta_rmx_metal_trial.toml --only frozen,routing,drc --out build/signoff/metal_trial

# setup endpoints of the placed levels under the sign-off margin, grouped by
# unit and start register, which decide where the rtl is cut
FAILING_MARGIN ?= 20
.PHONY: failing-endpoints
failing-endpoints: $(LANE)/place/placed.def $(TOP)/place/placed.def
	@mkdir -p $(BUILD)/failing
	LEVEL=rmx_lane_b OUT=$(BUILD)/failing STAGE_DB=$(LANE)/place/5_placed.odb SDC=constraints/rmx_lane_b_func.sdc \
	  CORNER=SS VTS="$(VTS)" MARGIN=$(FAILING_MARGIN) BLOCK_LEFS= BLOCK_LIBS= \
	  $(call layout,$(BUILD)/failing/run_lane_b.json,flow/failing_endpoints.tcl) > $(BUILD)/failing/log_lane_b.txt 2>&1
	LEVEL=oeta_rmx OUT=$(BUILD)/failing STAGE_DB=$(TOP)/place/5_placed.odb SDC=constraints/oeta_rmx_func.sdc \
	  CORNER=SS VTS="$(VTS)" MARGIN=$(FAILING_MARGIN) BLOCK_LEFS=$(LANE)/views/rmx_lane_b.lef BLOCK_LIBS=$(LANE)/views/rmx_lane_b_slow.lib \
	  $(call layout,$(BUILD)/failing/run_top.json,flow/failing_endpoints.tcl) > $(BUILD)/failing/log_top.txt 2>&1
	python3 flow/failing_endpoints.py $(BUILD)/failing/setup_rmx_lane_b.tsv $(BUILD)/failing/setup_oeta_rmx.tsv \
	  | tee $(BUILD)/failing/table.txt
