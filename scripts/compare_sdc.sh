#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
level=$1
mode=$2
handoff=${3:-build/views/$level/$level.$mode.sdc}
out=build/views_check/compare/$level.$mode
rm -rf "$out"
mkdir -p "$out"

# SESSIONS
# One fresh session for each file, both on the level's final database at SS
budgets() {
    LEVEL=$level SDC=$1 BUDGETS=$out/$2.txt timeout 1800 \
        openroad -no_init -no_splash -exit -threads 1 scripts/sdc_budgets.tcl >"$out/$2.log" 2>&1
}
budgets "constraints/$level.$mode.sdc" committed &
committed_job=$!
budgets "$handoff" handoff
handoff_status=$?
wait "$committed_job"
committed_status=$?

status=0
for side in committed handoff; do
    if [ ! -s "$out/$side.txt" ]; then
        echo "$side session gave no budgets, see $out/$side.log"
        grep -h -A 20 '^FAIL' "$out/$side.log" | head -n 21
        status=1
    fi
done
if [ "$status" -ne 0 ] || [ "$committed_status" -ne 0 ] || [ "$handoff_status" -ne 0 ]; then
    echo "FAIL compare $level $mode: a session failed"
    exit 1
fi

# COMPARISON
differences=$(diff --old-line-format='  committed %L' --new-line-format='  hand-off  %L' \
    --unchanged-line-format='' "$out/committed.txt" "$out/handoff.txt")
rows=$(wc -l <"$out/committed.txt")
if [ -n "$differences" ]; then
    echo "$differences" | head -n 40
    echo "FAIL compare $level $mode: $(grep -c '^  committed' <<<"$differences") committed rows and" \
        "$(grep -c '^  hand-off' <<<"$differences") hand-off rows differ, $handoff"
    exit 1
fi
echo "PASS compare $level $mode: $rows rows (clocks, uncertainties, port delays, exception counts) alike in $handoff"
