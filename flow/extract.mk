# parasitics of each routed level at the slow, typical and fast corners
EXTRACT_CORNERS := SS TT FF
LANE_SPEFS := $(foreach corner,$(EXTRACT_CORNERS),$(LANE)/final/spef/$(corner).spef)
TOP_SPEFS := $(foreach corner,$(EXTRACT_CORNERS),$(TOP)/final/spef/$(corner).spef)

.PHONY: extract extract-lane_b extract-top
extract: extract-lane_b extract-top
extract-lane_b: $(LANE_SPEFS)
extract-top: $(TOP_SPEFS)

$(LANE)/final/spef/extract.stamp: $(LANE)/final/final.def FORCE
	$(call stamp,$(LANE)/final/final.odb flow/extract.tcl,$(EXTRACT_CORNERS))

$(LANE_SPEFS) &: $(LANE)/final/spef/extract.stamp
	@mkdir -p $(LANE)/final/spef
	OUT=$(LANE)/final/spef FINAL_DB=$(LANE)/final/final.odb CORNER=SS VTS="$(VTS)" BLOCK_LEFS= BLOCK_LIBS= \
	  $(call layout,$(LANE)/final/spef/run.json,flow/extract.tcl) > $(LANE)/final/spef/log.txt 2>&1

$(TOP)/final/spef/extract.stamp: $(TOP)/final/final.def $(LANE_ROUTED_VIEWS) FORCE
	$(call stamp,$(TOP)/final/final.odb flow/extract.tcl,$(EXTRACT_CORNERS))

$(TOP_SPEFS) &: $(TOP)/final/spef/extract.stamp
	@mkdir -p $(TOP)/final/spef
	OUT=$(TOP)/final/spef FINAL_DB=$(TOP)/final/final.odb CORNER=SS VTS="$(VTS)" \
	  BLOCK_LEFS=$(LANE)/final/views/rmx_lane_b.lef BLOCK_LIBS=$(LANE)/final/views/rmx_lane_b_slow.lib \
	  $(call layout,$(TOP)/final/spef/run.json,flow/extract.tcl) > $(TOP)/final/spef/log.txt 2>&1
