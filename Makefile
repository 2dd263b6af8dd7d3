# Eltanin-LLR build and sign-off

SHELL := /bin/bash
THREADS ?= 4
LEVELS := llr_plane llr_top

.PHONY: all ci bench bench-jitter bench-jitter-bad-case pair-long pair-long-bad-case lane-overrun lane-overrun-bad-case \
  status-counters status-counters-bad-case status-counters-clear-bad-case out-stage-reset out-stage-reset-bad-case model signoff views clean views-check \
  views-bad-cases pin-order-bad-case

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

# Saturation, write clears and the clear cycle of every status counter. Copies whose counters wrap, or whose
# clears drop the event of their own cycle, must fail.
status-counters:
	bash scripts/status_counters.sh

status-counters-bad-case:
	$(call expect_failure,FAIL saturation: CRC_ERRORS of plane 0 reads,\
	  bash scripts/status_counters.sh tests/cases/status_counter_wrap)

status-counters-clear-bad-case:
	$(call expect_failure,FAIL event in the clear cycle: CRC_ERRORS of plane 0 reads 0x0000,\
	  bash scripts/status_counters.sh tests/cases/status_counter_clear_drops_event)

# The host receive port through a core reset asserted just before an edge, with some of the output stage's
# registers taking it one edge late. A copy whose registers take the synchronizer output itself must fail.
out-stage-reset:
	bash scripts/out_stage_reset.sh

out-stage-reset-bad-case:
	$(call expect_failure,FAIL beat .*: host_rx_data slice 0,\
	  bash scripts/out_stage_reset.sh tests/cases/out_stage_reset_direct)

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

# The hand-off SDC against the committed one on the final database, each level timed from its
# views alone, and the plane's lane pins in the order of the PHY. Runs every check and fails
# at the end if any failed.
views-check:
	status=0; \
	for level in $(LEVELS); do \
	  for mode in func scan; do bash scripts/compare_sdc.sh $$level $$mode || status=1; done; \
	done; \
	tclsh scripts/view_timing.tcl --threads $(THREADS) || status=1; \
	python3 scripts/check_pin_order.py build/views/llr_plane/llr_plane.pins.csv --order flow/pins/llr_plane_lanes.txt \
	  --edge south || status=1; \
	exit $$status

# The SDC and timing cases edit copies of the plane's views and compare against its routed
# database, so they need a full build and stay out of CI. The pin order case reads a committed
# file and runs in CI.
VIEW_CASES := build/views_check/cases
views-bad-cases: pin-order-bad-case
	rm -rf $(VIEW_CASES) && mkdir -p $(VIEW_CASES)
	sed -E -f tests/cases/handoff_sdc_port_delay/edit.sed build/views/llr_plane/llr_plane.func.sdc \
	  > $(VIEW_CASES)/llr_plane.func.sdc
	$(call expect_failure,FAIL compare llr_plane func: 1 committed rows and 1 hand-off rows differ,\
	  bash scripts/compare_sdc.sh llr_plane func $(VIEW_CASES)/llr_plane.func.sdc)
	for case in view_spef_net_removed view_instance_renamed; do \
	  mkdir -p $(VIEW_CASES)/$$case/views && cp -r build/views/llr_plane $(VIEW_CASES)/$$case/views/ && \
	  python3 tests/cases/$$case/edit.py $(VIEW_CASES)/$$case/views || exit 1; \
	done
	$(call expect_failure,nets without parasitics: 1 loaded drivers,\
	  tclsh scripts/view_timing.tcl --levels llr_plane --threads $(THREADS) \
	  --views $(VIEW_CASES)/view_spef_net_removed/views --out $(VIEW_CASES)/view_spef_net_removed/timing)
	$(call expect_failure,sdc: .*tx1_data.6.\$$_SDFF_PP0_/CLK.*not found,\
	  tclsh scripts/view_timing.tcl --levels llr_plane --threads $(THREADS) \
	  --views $(VIEW_CASES)/view_instance_renamed/views --out $(VIEW_CASES)/view_instance_renamed/timing)

pin-order-bad-case:
	$(call expect_failure,FAIL pin order: 1 findings,\
	  python3 scripts/check_pin_order.py tests/cases/pin_order_swap/llr_plane.pins.csv \
	  --order flow/pins/llr_plane_lanes.txt --edge south)

# SIGN-OFF
# Every level from a clean checkout to GDS, the command at each level, then the project's own
# checks. It runs every step and fails at the end if any failed.
SIGNOFF_CORES ?= 8
PLANE_CORES ?= 3
signoff:
	THREADS=$(THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES) PLANE_CORES=$(PLANE_CORES) bash scripts/signoff_all.sh

clean:
	rm -rf build/llr_plane build/llr_top build/signoff build/ci build/pair_long build/bench_jitter
