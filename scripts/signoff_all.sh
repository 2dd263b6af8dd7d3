#!/usr/bin/env bash
# Full sign-off from a clean build: views of both levels and their checks, the signoff command
# at each level, and the project's own checks. Each step's log is kept in build/signoff_all, and
# its result line in build/signoff_all/results.
#
# The plane's sign-off and its own checks run beside the top's build, since the top reads only
# the plane's views: PLANE_CORES cores for them, THREADS for the top's stages.
set -u
cd "$(dirname "$0")/.."
THREADS=${THREADS:-8}
SIGNOFF_CORES=${SIGNOFF_CORES:-8}
PLANE_CORES=${PLANE_CORES:-3}
CHECK_CORES=${CHECK_CORES:-3}
log=build/signoff_all
rm -rf "$log"
mkdir -p "$log"
results=$log/results
: >"$results"

step() {
    local name=$1
    shift
    local start=$SECONDS line
    if "$@" >"$log/$name.log" 2>&1; then
        line="pass $name $((SECONDS - start)) s"
    else
        line="FAIL $name $((SECONDS - start)) s (see $log/$name.log)"
    fi
    echo "$line"
    echo "$line" >>"$results"
}

# BUILD
step clean make clean
step views_plane make gds-llr_plane abstract-llr_plane THREADS="$THREADS"
if grep -q '^FAIL views_plane' "$results"; then
    echo "the plane was not built, nothing else runs"
    exit 1
fi

# PLANE, beside the top's build
# OPEN passes here, with its items on the pending list; only PASS is signed off. Each level's
# figures go to runs/signoff.csv.
plane_checks() {
    step signoff_plane signoff run signoff/llr_plane.toml -j "$PLANE_CORES" --record
    step scan_plane make scan-sim-llr_plane
    step cell_mix_plane make cell-mix-llr_plane
    step clocks_plane make clock-report-plane THREADS="$PLANE_CORES"
}
plane_checks &
plane_job=$!

step views make views THREADS="$THREADS"
wait "$plane_job"

# TOP
# The checks that read only the built databases and views run beside the top's sign-off, on
# CHECK_CORES of its cores. The timing reports read the netlists and parasitics that the
# sign-off writes, so they follow it.
top_checks() {
    step views_check make views-check THREADS="$CHECK_CORES"
    step scan_top make scan-sim-llr_top
    step four_state make four-state
    step cell_mix_top make cell-mix-llr_top
}
top_checks &
checks_job=$!
step signoff_top signoff run signoff/llr_top.toml -j "$((SIGNOFF_CORES - CHECK_CORES))" --record
wait "$checks_job"
grep -h 'SIGNOFF' "$log"/signoff_*.log | tail -n 2

# PROJECT CHECKS
step ir_sum make ir-sum
step flat_timing make flat-timing
step gray_buses make gray-report
step clocks_top make clock-report-top
step clocks_flat make clock-report-flat

steps=$(wc -l <"$results")
failed=$(grep -c '^FAIL' "$results")
echo "$steps steps, $failed failed"
[ "$steps" -eq 17 ] && [ "$failed" -eq 0 ]
