# the tools' own commands, which CI requires to be installed
tool_commands := gatesyn laypnr eqcheck poppy

# synthesis: level, out folder, sdc, thresholds, black boxes, their libraries, rtl files
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" "$(6)" $(7)

# one layout step; the run record's exit code says whether its checks passed
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr --run-record $(1) -exit $(2)

# a layout step that also stops at whatever was dropped, defaulted or guessed,
# so that a constraint that matches nothing fails it; the third word lists
# message codes that may pass
layout_strict = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr --run-record $(1) --no-guess $(if $(3),--allow $(3)) -exit $(2)

# a timing check that must time as sign-off does, with the hooks of the checks
timing_check = LAYOUT_HOOKS=tools/layout_hooks.tcl CHECK_HOOKS=tools/check_hooks.tcl laypnr --run-record $(1) -exit $(2)

# equivalence of a placed netlist with the rtl: level, synthesis folder, netlist,
# folder, timing views of hardened partitions, clocks
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)"

# equivalence of a netlist whose scan chains are stitched: the chains drive the
# scan outputs, which the rtl ties low, so both sides are compared, with
# scan_en held at 0, on copies that keep scan_out as an inner net; words as
# for equivalence
without_scan_out = perl -0pe 's/(\bmodule\s+\w+\s*\([^;]*?)(?:\bscan_out\s*,\s*|,\s*scan_out\s*(?=\)))/$$1/s; $$wire = /\bwire\s*(\[[^\]]*\])?\s*scan_out\s*;/; s/\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;/$$wire ? "" : "wire$$1 scan_out;"/e' $(1) > $(2)
equivalence_scan = rm -rf $(4).ports && mkdir -p $(4).ports && cp -r $(2)/stages $(2)/reference.v.boxes $(4).ports/ && \
  $(call without_scan_out,$(2)/reference.v,$(4).ports/reference.v) && \
  $(call without_scan_out,$(3),$(4).ports/$(notdir $(3))) && \
  $(call equivalence,$(1),$(4).ports,$(4).ports/$(notdir $(3)),$(4),$(5),$(6))

# the same on a netlist with a planted fault, which passes only when the
# checker ends with the exit code and the report line that the fault demands;
# any other ending, no answer included, fails it
equivalence_scan_ends = { rm -rf $(4); ( $(call equivalence_scan,$(1),$(2),$(3),$(4),$(5),$(6)) ); \
  test $$? -eq $(7) && grep -q '$(8)' $(4)/report.json; }

# a fault in the logic has to be found as a difference
equivalence_scan_differs = $(call equivalence_scan_ends,$(1),$(2),$(3),$(4),$(5),$(6),1,"verdict":"NOT-EQUIVALENT")

# a clock or clear through a logic gate has to be refused, because the job
# for several clocks relies on that check in place of the control rule
equivalence_scan_not_plain = $(call equivalence_scan_ends,$(1),$(2),$(3),$(4),$(5),$(6),3,"code":"candidate-controls-not-plain")

# four-state simulation of a check bench: top module, file list, cell model
# files (never tops), include folder, plusargs
simulate = poppy sim --threads 2 --top $(1) $(addprefix -v ,$(3)) -f $(2) $(addprefix +incdir+,$(4)) $(5)

# the same on netlists, with the cells' timing checks and delays off
simulate_gates = poppy sim -nospecify --threads 2 --top $(1) $(addprefix -v ,$(3)) -f $(2) $(addprefix +incdir+,$(4)) $(5)
