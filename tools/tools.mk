# synthesis: level, out folder, sdc, thresholds, black boxes, their libraries, rtl files
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" "$(6)" $(7)

# one layout step; the run record's exit code says whether its checks passed
layout = laypnr --run-record $(1) -exit $(2)

# a layout step that also stops at whatever was dropped, defaulted or guessed,
# so that a constraint that matches nothing fails it; the third word lists
# message codes that may pass
layout_strict = laypnr --run-record $(1) --no-guess $(if $(3),--allow $(3)) -exit $(2)

# equivalence of a placed netlist with the rtl: level, synthesis folder, netlist,
# folder, timing views of hardened partitions
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)"
