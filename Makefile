# the layout stages and the tools' command lines
include flow/flow.mk

SIGNOFF_LEVELS := rmx_lane_b oeta_rmx

.PHONY: all test ci bench early-lane_b early-top signoff clean

all: place-top pictures

# the checks that every landing runs
test ci:
	.ci/run

# the bench on the rtl, every run, in the simulator
bench:
	$(call simulate_bench,build/bench)

# constraints and taps before routing
early-lane_b: place-lane_b
	signoff run signoff/rmx_lane_b.toml --early $(LANE)/place/placed.def

early-top: synth-top
	signoff run signoff/oeta_rmx.toml --early $(TOP)/synth/synth.v

# every check of every level; the partition first, since the top reads its run
signoff: place-top
	signoff run signoff/rmx_lane_b.toml
	signoff run signoff/oeta_rmx.toml

clean:
	rm -rf build/flow build/bench build/signoff
