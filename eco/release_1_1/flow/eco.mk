# release 1.1: the memory test's result register, made as an ECO on 1.0's
# routed databases, which the rules of flow.mk still build unchanged. The
# ECO stage of each level writes that level's routed database in a folder
# of its own, and the rules of flow.mk, extract.mk, handoff.mk and scan.mk
# then take it on from fill to the hand-off views, called again with LANE
# and TOP set to those folders
ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LANE := $(ECO)/rmx_lane_b
ECO_TOP := $(ECO)/oeta_rmx
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/files.f tests/*.sv sim/models/*.sv))
ECO_LANE_VIEWS := $(ECO_LANE)/final/views/rmx_lane_b.lef $(ECO_LANE)/final/views/rmx_lane_b_slow.lib \
  $(ECO_LANE)/final/views/rmx_lane_b_typical.lib $(ECO_LANE)/final/views/rmx_lane_b_fast.lib

# the rules of the ECO's own levels, with the routed databases of the ECO
# stages taken as they stand
ECO_MAKE = $(MAKE) --no-print-directory LANE=$(ECO_LANE) TOP=$(ECO_TOP) \
  -o $(ECO_LANE)/route/8_route.odb -o $(ECO_TOP)/route/8_route.odb

ifneq ($(LANE),$(ECO_LANE))

.PHONY: eco eco-source eco-synth-lane_b eco-route-lane_b eco-lane_b eco-equiv-lane_b \
  eco-synth-top eco-route-top eco-top eco-equiv-top eco-handoff eco-pictures

eco: eco-lane_b eco-top eco-handoff
eco-source: $(ECO_SOURCE)/applied
eco-synth-lane_b: $(ECO_LANE)/synth/synth.v
eco-route-lane_b: $(ECO_LANE)/route/8_route.odb
eco-equiv-lane_b: $(ECO_LANE)/equiv/pass
eco-synth-top: $(ECO_TOP)/synth/synth.v
eco-route-top: $(ECO_TOP)/route/8_route.odb
eco-equiv-top: $(ECO_TOP)/equiv/pass

# the patched copy of the rtl, the testbench and the check benches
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

# synthesis of the patched rtl, which the ECO's netlists are proved against
$(ECO_LANE)/synth.stamp: $(ECO_SOURCE)/applied FORCE
	$(call stamp,$(ECO_RTL_FILES) $(LANE_CONSTRAINTS) tools/synth.tcl,$(VTS))

$(ECO_LANE)/synth/synth.v: $(ECO_LANE)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,rmx_lane_b,$(@D),constraints/rmx_lane_b_func.sdc,$(VTS),,,$(ECO_RTL_FILES)) > $(@D)/log.txt 2>&1

# rmx_lane_b: the ECO stage on 1.0's routed database and chain list
$(ECO_LANE)/route.stamp: $(LANE)/final/final.def FORCE
	$(call stamp,$(LANE)/final/final.odb $(LANE)/place/scan_chains.txt $(LANE_CONSTRAINTS) $(KIT_SCRIPTS) flow/eco.tcl,$(VTS))

$(ECO_LANE)/route/8_route.odb: $(ECO_LANE)/route.stamp
	@mkdir -p $(@D)
	LEVEL=rmx_lane_b OUT=$(@D) START_DB=$(LANE)/final/final.odb START_CHAINS=$(LANE)/place/scan_chains.txt ECO_LANE=u_lane_b \
	  SDC=constraints/rmx_lane_b_func.sdc $(LANE_CORNERS) \
	  $(call layout,$(@D)/run.json,flow/eco.tcl) > $(@D)/log.txt 2>&1
	@mkdir -p $(ECO_LANE)/place
	cp $(@D)/scan_chains.txt $(ECO_LANE)/place/scan_chains.txt

eco-lane_b: $(ECO_LANE)/route/8_route.odb
	$(ECO_MAKE) gds-lane_b routed-views-lane_b

# oeta_rmx: the same on 1.0's top, timed with the ECO partition's views
$(ECO_TOP)/route.stamp: eco-lane_b $(TOP)/final/final.def FORCE
	$(call stamp,$(TOP)/final/final.odb $(TOP)/place/scan_chains.txt $(ECO_LANE_VIEWS) $(TOP_CONSTRAINTS) \
	  $(KIT_SCRIPTS) flow/eco.tcl,$(VTS))

$(ECO_TOP)/route/8_route.odb: $(ECO_TOP)/route.stamp
	@mkdir -p $(@D)
	LEVEL=oeta_rmx OUT=$(@D) START_DB=$(TOP)/final/final.odb START_CHAINS=$(TOP)/place/scan_chains.txt ECO_LANE=u_lane_a \
	  SDC=constraints/oeta_rmx_func.sdc CORNER="SS FF" VTS="$(VTS)" BLOCK_LEFS=$(ECO_LANE)/final/views/rmx_lane_b.lef \
	  BLOCK_LIBS_SS=$(ECO_LANE)/final/views/rmx_lane_b_slow.lib BLOCK_LIBS_FF=$(ECO_LANE)/final/views/rmx_lane_b_fast.lib \
	  $(call layout,$(@D)/run.json,flow/eco.tcl) > $(@D)/log.txt 2>&1
	@mkdir -p $(ECO_TOP)/place
	cp $(@D)/scan_chains.txt $(ECO_TOP)/place/scan_chains.txt

eco-top: eco-lane_b $(ECO_TOP)/route/8_route.odb
	$(ECO_MAKE) gds-top

$(ECO_TOP)/synth.stamp: eco-lane_b $(ECO_SOURCE)/applied FORCE
	$(call stamp,$(ECO_RTL_FILES) $(TOP_CONSTRAINTS) tools/synth.tcl $(ECO_LANE)/final/views/rmx_lane_b_slow.lib,$(VTS))

$(ECO_TOP)/synth/synth.v: $(ECO_TOP)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,oeta_rmx,$(@D),constraints/oeta_rmx_func.sdc,$(VTS),rmx_lane_b,$(ECO_LANE)/final/views/rmx_lane_b_slow.lib,$(ECO_RTL_FILES)) > $(@D)/log.txt 2>&1

# each ECO netlist against the synthesis of the patched rtl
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

# extraction, hand-off views and scan description of release 1.1
eco-handoff: eco-top
	$(ECO_MAKE) extract handoff scan-description

# where the new cells went, over each level
ECO_PICTURE_LEFS := $(filter-out %tech_1x_201209.lef,$(KIT_LEFS))

eco-pictures: eco-top
	$(ECO_MAKE) pictures-final
	python3 flow/eco_picture.py --start $(LANE)/final/final.def --eco $(ECO_LANE)/final/final.def \
	  --lef $(ECO_PICTURE_LEFS) --image $(ECO_LANE)/final/eco_cells.png --list $(ECO_LANE)/final/eco_cells.txt
	python3 flow/eco_picture.py --start $(TOP)/final/final.def --eco $(ECO_TOP)/final/final.def \
	  --lef $(ECO_PICTURE_LEFS) $(ECO_LANE)/final/views/rmx_lane_b.lef --image $(ECO_TOP)/final/eco_cells.png \
	  --list $(ECO_TOP)/final/eco_cells.txt

.PHONY: eco-doc-pictures
# the routed pictures of the README and the plan are release 1.1's
eco-doc-pictures: eco-pictures
	convert $(ECO_TOP)/final/final.png -resize 600x -colors 128 -strip doc/pictures/oeta_rmx_routed.png
	convert $(ECO_LANE)/final/final.png -resize 600x -colors 128 -strip doc/pictures/rmx_lane_b_routed.png
	convert $(ECO_LANE)/final/eco_cells.png -resize 600x -colors 64 -strip doc/pictures/rmx_lane_b_eco_cells.png
	convert $(ECO_TOP)/final/eco_cells.png -resize 600x -colors 64 -strip doc/pictures/oeta_rmx_eco_cells.png

# the project's checks on the ECO's layouts, with the patched rtl and
# benches; the skew check reads the routed databases, since the ECO has no
# clock tree stage of its own
ECO_CHECKS := build/checks_eco
ECO_SRAM_MODELS := $(addprefix $(ECO_SOURCE)/,$(SRAM_MODELS))
ECO_CHECK_VARIABLES := CHECKS=$(ECO_CHECKS) SRAM_MODELS="$(ECO_SRAM_MODELS)" \
  CHECK_RTL="$(ECO_SOURCE)/rtl/rmx_pkg.sv $(ECO_SRAM_MODELS) $(filter-out $(ECO_SOURCE)/rtl/rmx_pkg.sv,$(ECO_RTL_FILES))" \
  BENCH_FILES="$(ECO_SOURCE)/tb/rmx_model.sv $(ECO_SOURCE)/tb/oeta_rmx_tb.sv" \
  SKEW_TOP_DB=$(ECO_TOP)/final/final.odb SKEW_LANE_DB=$(ECO_LANE)/final/final.odb \
  MBIST_MAP=yes MBIST_BENCH=$(ECO_SOURCE)/tests/rmx_mbist_tb.sv

# the memory test's bad inputs run with the checks, since the map is new
.PHONY: eco-checks
eco-checks: $(ECO_SOURCE)/applied
	$(ECO_MAKE) -k checks check-mbist-cases $(ECO_CHECK_VARIABLES)

endif
