# the layout stages and the tools' command lines
include flow/flow.mk
include flow/extract.mk
include flow/handoff.mk
include flow/scan.mk
include flow/release.mk
include flow/hold.mk
include checks/checks.mk
include checks/spares.mk
include checks/flat.mk
include checks/scan.mk
include checks/mbist.mk
include checks/config_reset.mk
include checks/power_estimate.mk
include checks/lockstep.mk
include checks/rtl_faults.mk
include checks/short_packet.mk
include checks/lookup_tag.mk
include checks/short_reset.mk
include checks/apb_reset.mk
include checks/regs_directed.mk
include checks/clock_model_gate.mk

.PHONY: all test ci ci-function ci-flow ci-early early-lane_b early-top signoff clean

all: gds-top routed-views-lane_b handoff scan-description pictures-final

# every command that the build and its checks call
.PHONY: commands
commands:
	@echo make python3 sha256sum perl git tar signoff openroad verilator klayout convert $(tool_commands)

# the checks that every landing runs, each sign-off run in a folder of its own
CI := build/ci

test: ci

ci: ci-function ci-flow ci-early

ci-function:
	signoff run signoff/oeta_rmx.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI)/oeta_rmx
	signoff run signoff/rmx_lane_b.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI)/rmx_lane_b

ci-flow: place-lane_b equiv-lane_b place-top equiv-top
	python3 checks/floorplan_check.py --level rmx_lane_b --def $(LANE)/place/placed.def
	python3 checks/floorplan_check.py --level oeta_rmx --def $(TOP)/place/placed.def \
	  --lef $(LANE)/views/rmx_lane_b.lef --partition-def $(LANE)/place/placed.def
	$(MAKE) --no-print-directory check-bumps

# the placed top is judged with the placed partition's views
ci-early: place-lane_b place-top
	signoff run signoff/rmx_lane_b.toml --early $(LANE)/place/placed.def --out $(CI)/rmx_lane_b.early
	signoff run signoff/oeta_rmx.toml --early $(TOP)/place/placed.def -D lane_views=$(LANE)/views --out $(CI)/oeta_rmx.early

# constraints and taps before routing
early-lane_b: place-lane_b
	signoff run signoff/rmx_lane_b.toml --early $(LANE)/place/placed.def

early-top: place-lane_b place-top
	signoff run signoff/oeta_rmx.toml --early $(TOP)/place/placed.def -D lane_views=$(LANE)/views

# every check of both levels, the partition before the top, since the top
# reads its run, then the project's own checks; each runs whatever the one
# before it gave, and the target fails if any of them failed. The top's frozen
# check reads the last release's routed top. SIGNOFF_FLAGS takes --record or
# --release
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 10

signoff: gds-top routed-views-lane_b extract handoff scan-description last-release
	status=0; \
	signoff run signoff/rmx_lane_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/oeta_rmx.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks check-mbist-cases || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/ci build/signoff build/checks build/release
