#!/usr/bin/env bash
# Landing checks: function checks at both levels, the lane overrun and status counter benches, the pair bench's
# long runs, the top bench's runs with synchronizer jitter, the plane through global placement, the floorplan
# check, the reset cone check at both levels, the own checks' bad cases, and early constraint checks at both
# levels.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
THREADS=${THREADS:-4}
SIGNOFF_CORES=${SIGNOFF_CORES:-8}

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "pass $name $((SECONDS - start))s" >build/ci/$name.status
    elif [ "$(tail -n 1 "$log")" = "listed miss: signoff/pending row $name" ]; then
        echo "miss $name $((SECONDS - start))s (listed in signoff/pending)" >build/ci/$name.status
    else
        echo "fail $name $((SECONDS - start))s" >build/ci/$name.status
    fi
    tail -n 3 "$log" | sed "s/^/[$name] /"
}

# A run that fails and stands in signoff/pending under the given row is a listed miss: it is
# reported as such and does not fail the landing checks. It fails them once its row is gone.
listed_miss() {
    local row=$1
    shift
    if "$@"; then
        grep -q "^$row " signoff/pending && echo "passes, so the pending row $row can go"
        return 0
    fi
    grep -q "^$row " signoff/pending || return 1
    echo "listed miss: signoff/pending row $row"
    return 1
}

# A check of our own must still fail on its committed bad case, with the expected finding.
expect_failure() {
    local finding=$1
    shift
    local output
    if output=$("$@" 2>&1); then
        echo "$output"
        echo "the bad case passed"
        return 1
    fi
    echo "$output"
    grep -q "$finding" <<<"$output"
}

# FUNCTION
function_checks() {
    step top_function signoff run signoff/llr_top.toml -j "$SIGNOFF_CORES" --only lock,design,bench,coverage,mutants --out build/ci/top_function
    step plane_function signoff run signoff/llr_plane.toml -j "$SIGNOFF_CORES" --only lock,design,bench,coverage,mutants --out build/ci/plane_function
    step lane_overrun make lane-overrun
    step lane_overrun_bad_case make lane-overrun-bad-case
    step status_counters make status-counters
    step status_counters_bad_case make status-counters-bad-case
    step status_counters_clear_bad_case make status-counters-clear-bad-case
    step out_stage_reset make out-stage-reset
    step out_stage_reset_bad_case make out-stage-reset-bad-case
}

# PAIR BENCH LONG RUNS AND JITTER RUNS
# A group of their own, since they need 2 cores for a few minutes and the other groups take longer.
pair_long() {
    step pair_long make pair-long
    step pair_long_bad_case make pair-long-bad-case
    step bench_jitter listed_miss bench_jitter make bench-jitter
    step bench_jitter_bad_case make bench-jitter-bad-case
}

# PLANE FLOW
# The top is synthesized against the plane's Liberty view, so it follows the plane's placement.
plane_flow() {
    step plane_gplace make gplace-llr_plane THREADS="$THREADS"
    step plane_reset_cones make reset-cones-llr_plane
    step reset_cones_bad_case make reset-cones-bad-case
    step reset_paths_bad_case make reset-paths-bad-case
    step plane_floorplan_check make check-floorplan-llr_plane
    step plane_floorplan_bad_case expect_failure 'FAIL  *pins ' make check-floorplan-llr_plane CHECK_SETTINGS=tests/cases/floorplan_pin_side/setup.tcl
    step plane_macro_track_bad_case expect_failure 'FAIL  *macro-pins-on-track *139 ' make check-floorplan-llr_plane CHECK_EDIT=tests/cases/macro_pin_off_track/edit.tcl
    step plane_early signoff run signoff/llr_plane.toml -j 2 --early build/llr_plane/3_1_gplace.odb --out build/ci/plane_early
    step plane_abstract make abstract-llr_plane ABSTRACT_SOURCE=3_place THREADS="$THREADS"
    step own_checks_bad_cases make checks-bad-cases
    step pin_order_bad_case make pin-order-bad-case
    top_synth
}

# TOP SYNTHESIS
top_synth() {
    step top_synth make synth-llr_top
    step top_reset_cones make reset-cones-llr_top
    step top_output_stages make output-stages
    step top_output_stages_bad_case make output-stages-bad-case
    step top_early signoff run signoff/llr_top.toml -j 2 --early build/llr_top/1_synth.v --out build/ci/top_early
}

rm -f build/ci/*.status
function_checks &
plane_flow &
pair_long &
wait

passed=0
failed=0
missed=0
for status in build/ci/*.status; do
    cat "$status"
    if grep -q '^pass' "$status"; then
        passed=$((passed + 1))
    elif grep -q '^miss' "$status"; then
        missed=$((missed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
