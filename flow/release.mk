# the last release's routed top, which the top's frozen check starts from.
# Release 1.1 kept release 1.0's ports, pins, pin order and outline, and 1.0's
# top needs no ECO stage, so 1.0 is exported from its commit and its top is
# built in a folder of its own
LAST_RELEASE ?= 1565f4a
LAST_RELEASE_DIR := build/release/$(LAST_RELEASE)
LAST_RELEASE_DEF := $(LAST_RELEASE_DIR)/build/flow/oeta_rmx/final/final.def

.PHONY: last-release
last-release: $(LAST_RELEASE_DEF)

$(LAST_RELEASE_DEF):
	@git cat-file -e '$(LAST_RELEASE)^{commit}' 2>/dev/null || \
	  { echo "FAIL  last release: commit $(LAST_RELEASE) is not in this repository" >&2; exit 1; }
	rm -rf $(LAST_RELEASE_DIR)
	mkdir -p $(LAST_RELEASE_DIR)
	git archive $(LAST_RELEASE) | tar -x -C $(LAST_RELEASE_DIR)
	env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(LAST_RELEASE_DIR) build/flow/oeta_rmx/final/final.def > $(LAST_RELEASE_DIR).log 2>&1 || \
	  { tail -20 $(LAST_RELEASE_DIR).log >&2; echo "FAIL  last release: its top did not build, see $(LAST_RELEASE_DIR).log" >&2; exit 1; }

# the top's pins as the last release placed them, for the top's floorplan;
# the generated file is committed, so the layout needs no earlier release
.PHONY: frozen-pins
frozen-pins: $(LAST_RELEASE_DEF)
	python3 flow/frozen_pins.py $(LAST_RELEASE_DEF) --source "release 1.0's routed top (commit $(LAST_RELEASE))" --out flow/oeta_rmx_pins.tcl
