# hold buffers of each routed level by cause, at the fast corner with the
# level's extracted parasitics (the .spef beside the database), for the run
# records; fails on a level without hold buffers, a buffer with no hold path
# through it, or a path that no cause fits
.PHONY: hold-causes
hold-causes: $(LANE)/final/final.odb $(TOP)/final/final.odb flow/hold_causes.tcl
	@ROUTED_DB=$(LANE)/final/final.odb SDC=constraints/rmx_lane_b_func.sdc CORNER=FF VTS="$(VTS)" BLOCK_LEFS= BLOCK_LIBS= \
	  $(call layout,$(LANE)/final/hold_causes.json,flow/hold_causes.tcl) > $(LANE)/final/hold_causes.txt 2>&1 \
	  || { tail -5 $(LANE)/final/hold_causes.txt; exit 1; }
	@grep '^hold cause' $(LANE)/final/hold_causes.txt | sed 's/^/rmx_lane_b: /'
	@ROUTED_DB=$(TOP)/final/final.odb SDC=constraints/oeta_rmx_func.sdc CORNER=FF VTS="$(VTS)" \
	  BLOCK_LEFS=$(LANE)/final/views/rmx_lane_b.lef BLOCK_LIBS=$(LANE)/final/views/rmx_lane_b_fast.lib \
	  $(call layout,$(TOP)/final/hold_causes.json,flow/hold_causes.tcl) > $(TOP)/final/hold_causes.txt 2>&1 \
	  || { tail -5 $(TOP)/final/hold_causes.txt; exit 1; }
	@grep '^hold cause' $(TOP)/final/hold_causes.txt | sed 's/^/oeta_rmx: /'
