# synthesis: level, out folder, sdc, thresholds, black boxes, their libraries, rtl files
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" "$(6)" $(7)

# one layout step; the run record's exit code says whether its checks passed
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr --run-record $(1) -exit $(2)

# a layout step that also stops at whatever was dropped, defaulted or guessed,
# so that a constraint that matches nothing fails it; the third word lists
# message codes that may pass
layout_strict = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr --run-record $(1) --no-guess $(if $(3),--allow $(3)) -exit $(2)

# equivalence of a placed netlist with the rtl: level, synthesis folder, netlist,
# folder, timing views of hardened partitions
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)"

# equivalence of a netlist whose scan chains are stitched: the chains drive the
# scan outputs, which the rtl ties low, so both sides are compared, with
# scan_en held at 0, on copies that keep scan_out as an inner net; words as
# for equivalence
without_scan_out = perl -0pe 's/(\bmodule\s+\w+\s*\([^;]*?)(?:\bscan_out\s*,\s*|,\s*scan_out\s*(?=\)))/$$1/s; $$wire = /\bwire\s*(\[[^\]]*\])?\s*scan_out\s*;/; s/\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;/$$wire ? "" : "wire$$1 scan_out;"/e' $(1) > $(2)
equivalence_scan = rm -rf $(4).ports && mkdir -p $(4).ports && cp -r $(2)/stages $(2)/reference.v.boxes $(4).ports/ && \
  $(call without_scan_out,$(2)/reference.v,$(4).ports/reference.v) && \
  $(call without_scan_out,$(3),$(4).ports/$(notdir $(3))) && \
  $(call equivalence,$(1),$(4).ports,$(4).ports/$(notdir $(3)),$(4),$(5))

# four-state simulation of a check bench: top module, file list, cell model
# files (never tops), include folder, plusargs
simulate = poppy sim --threads 2 --top $(1) $(addprefix -v ,$(3)) -f $(2) $(addprefix +incdir+,$(4)) $(5)

# the same on netlists, with the cells' timing checks and delays off
simulate_gates = poppy sim -nospecify --threads 2 --top $(1) $(addprefix -v ,$(3)) -f $(2) $(addprefix +incdir+,$(4)) $(5)
