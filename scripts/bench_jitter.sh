#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -gt 1 ]; then
    echo "usage: $0 [CASE_DIR]" >&2
    exit 2
fi
case_dir=${1:-}
out=build/bench_jitter${case_dir:+/$(basename "$case_dir")}
mkdir -p "$out/src" "$out/runs"

fail() {
    echo "bench-jitter: FAIL $1"
    exit 1
}

# RUNS
# Time limit in seconds, then plusargs
runs=(
    "60 +test=workload +seed=1"
    "60 +test=deskew +seed=2"
)

# TOOLS AND FILES
source scripts/bench_runs.sh
check_tools

# The design's RTL and top bench, and the first clock's period
python3 - >"$out/sources.txt" <<'EOF' || fail "cannot read designs/llr_top.json"
import json

design = json.load(open("designs/llr_top.json"))
print(f"period {design['clocks'][0]['period_ns']:g}")
for name in design["files"] + design["bench"]["files"]:
    print(f"file {name}")
EOF
read_sources "$out/sources.txt"

# PARAMETER CHANGES
# A case may change the default of a module parameter, one "FILE NAME VALUE" a line. The file is built from
# a copy, because the top instantiates its planes without overrides.
if [ -n "$case_dir" ]; then
    [ -f "$case_dir/parameters" ] || fail "$case_dir has no parameters file"
    while read -r file name value; do
        [ -n "$file" ] || continue
        copy=$out/src/$(basename "$file")
        sed -E "s/(parameter int $name = )[0-9]+/\1$value/" "$file" >"$copy"
        grep -q "parameter int $name = $value\b" "$copy" || fail "no default of $name in $file"
        for i in "${!sources[@]}"; do
            [ "${sources[$i]}" = "$file" ] && sources[$i]=$copy
        done
    done <"$case_dir/parameters"
fi

# BUILD
build_bench bench-jitter tb_llr_top "$out" -DLLR_SYNC_JITTER "${models[@]}" "${sources[@]}"

# SIMULATION
# Each run ends by reading every OVERFLOWS register, and fails on a count that is not 0. The error limit is
# raised so that a run goes on to its later reads after an earlier check has failed.
failed=0
for entry in "${runs[@]}"; do
    read -r limit plusargs <<<"$entry"
    read -r -a words <<<"$plusargs"
    name=$(sed 's/^+//; s/ +/,/g' <<<"$plusargs")
    log=$out/runs/${name//[^A-Za-z0-9_.,=-]/_}.log
    start=$SECONDS
    status=0
    timeout "$limit" "$bench" +verilator+error+limit+1000 "${words[@]}" "+period_ns=$period" >"$log" 2>&1 || status=$?
    seconds=$((SECONDS - start))

    reason=$(run_verdict "$log" "$status" "$limit")

    if [ -z "$reason" ]; then
        echo "bench-jitter: PASS $name in $seconds s"
    else
        echo "bench-jitter: FAIL $name in $seconds s, ${reason:0:240}; see $log"
        failed=$((failed + 1))
    fi

    # An overrun shows in OVERFLOWS, or in IRQ_STATUS[11:8] when the run stops before its last reads.
    overrun='OVERFLOWS: register|register 014 reads 00000[1-9a-f]'
    reads=$(grep -c -E "$overrun" "$log" || true)
    if [ "$reads" -ne 0 ]; then
        echo "bench-jitter: overrun in $name, $reads reads, the first $(grep -m 1 -E "$overrun" "$log" | cut -c 1-160)"
    fi
done

echo "bench-jitter: ${#runs[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
