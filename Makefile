# Eltanin-LLR build and sign-off

SHELL := /bin/bash
THREADS ?= 4
LEVELS := llr_plane llr_top

.PHONY: all ci bench bench-jitter bench-jitter-bad-case pair-long pair-long-bad-case lane-overrun lane-overrun-bad-case \
  model signoff views clean

all: place-llr_plane place-llr_top

-include flow/flow.mk
-include flow/checks.mk
-include flow/timing.mk

# FUNCTION CHECKS
bench:
	signoff run signoff/llr_top.toml --only lock,design,bench --out build/signoff/llr_top.bench
	signoff run signoff/llr_plane.toml --only lock,design,bench --out build/signoff/llr_plane.bench

# Pair bench runs too long for sign-off
pair-long:
	bash scripts/pair_long.sh

pair-long-bad-case:
	$(call expect_failure,pair-long: FAIL test=pair_lap.seed=5 in .*watchdog: pair_lap still running,\
	  bash scripts/pair_long.sh tests/cases/pair_long_bad)

# The top bench's workload and deskew runs with synchronizer jitter, at the plane's depth and at depth 6, where
# they must fail
bench-jitter:
	bash scripts/bench_jitter.sh

bench-jitter-bad-case:
	$(call expect_failure,bench-jitter: overrun in test=workload,bash scripts/bench_jitter.sh tests/cases/bench_jitter_depth6)

# Receive overrun of one lane, with and without synchronizer jitter; depth 6 must fail
lane-overrun:
	bash scripts/lane_overrun.sh 10 jitter
	bash scripts/lane_overrun.sh 10 nojitter

lane-overrun-bad-case:
	$(call expect_failure,lane-overrun: FAIL depth 6 jitter,bash scripts/lane_overrun.sh 6 jitter)

# PROTOCOL MODELS (outside CI)
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C model model

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci_checks.sh

# HAND-OFF VIEWS
# GDS, LEF, Liberty a corner, netlist, SPEF, SDC and pin order of both levels
views: gds-llr_plane abstract-llr_plane gds-llr_top abstract-llr_top
	bash scripts/collect_views.sh llr_plane llr_top

# SIGN-OFF
# Every level from a clean checkout to GDS, the command at each level, then the project's own
# checks. It runs every step and fails at the end if any failed.
SIGNOFF_CORES ?= 8
PLANE_CORES ?= 3
signoff:
	THREADS=$(THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES) PLANE_CORES=$(PLANE_CORES) bash scripts/signoff_all.sh

clean:
	rm -rf build/llr_plane build/llr_top build/signoff build/ci build/pair_long build/bench_jitter
