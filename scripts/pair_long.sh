#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -gt 1 ]; then
    echo "usage: $0 [CASE_DIR]" >&2
    exit 2
fi
case_dir=${1:-}
out=build/pair_long
logs=$out/runs${case_dir:+-$(basename "$case_dir")}
mkdir -p "$out" "$logs"

fail() {
    echo "pair-long: FAIL $1"
    exit 1
}

# RUNS
# Time limit in seconds, then plusargs
runs=(
    "300 +test=pair_lap +seed=5"
    "30 +test=pair_outage +seed=1"
)

# TOOLS AND FILES
source scripts/bench_runs.sh
check_tools
extra=()
if [ -n "$case_dir" ]; then
    [ -f "$case_dir/plusargs" ] || fail "$case_dir has no plusargs file"
    read -r -a extra <"$case_dir/plusargs"
fi

# The design's RTL, the first clock's period and the pair bench of the sign-off configuration
python3 - >"$out/sources.txt" <<'EOF' || fail "cannot read designs/llr_top.json or signoff/llr_top.toml"
import json
import tomllib

design = json.load(open("designs/llr_top.json"))
with open("signoff/llr_top.toml", "rb") as file:
    config = tomllib.load(file)
benches = [bench for bench in config.get("extra_bench", []) if bench.get("top") == "tb_llr_pair"]
if len(benches) != 1 or not benches[0].get("files"):
    raise SystemExit("signoff/llr_top.toml has no single [[extra_bench]] with top tb_llr_pair")
print(f"period {design['clocks'][0]['period_ns']:g}")
for name in design["files"] + benches[0]["files"]:
    print(f"file {name}")
EOF
read_sources "$out/sources.txt"

# BUILD
# Verilator skips its work when no source has changed, so the bad case reuses the build.
build_bench pair-long tb_llr_pair "$out" "${models[@]}" "${sources[@]}"

# SIMULATION
failed=0
for entry in "${runs[@]}"; do
    read -r limit plusargs <<<"$entry"
    read -r -a words <<<"$plusargs"
    name=$(sed 's/^+//; s/ +/,/g' <<<"$plusargs")
    log=$logs/${name//[^A-Za-z0-9_.,=-]/_}.log
    start=$SECONDS
    status=0
    timeout "$limit" "$bench" "${words[@]}" "${extra[@]}" "+period_ns=$period" >"$log" 2>&1 || status=$?
    seconds=$((SECONDS - start))

    reason=$(run_verdict "$log" "$status" "$limit")

    if [ -z "$reason" ]; then
        echo "pair-long: PASS $name in $seconds s"
    else
        echo "pair-long: FAIL $name in $seconds s, ${reason:0:240}; see $log"
        failed=$((failed + 1))
    fi
done

echo "pair-long: ${#runs[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
