#!/usr/bin/env bash
# Builds the output stage reset bench with Verilator and runs it.
# Usage: out_stage_reset.sh [CASE_DIR], where CASE_DIR holds an edit.sed for a copy of llr_out_stage.sv
set -u
cd "$(dirname "$0")/.."
case_dir=${1:-}
name=${case_dir:+$(basename "$case_dir")}
name=${name:-rtl}
out=build/out_stage_reset/$name
mkdir -p "$out"

out_stage=rtl/top/llr_out_stage.sv
if [ -n "$case_dir" ]; then
    copy=$out/llr_out_stage.sv
    sed -E -f "$case_dir/edit.sed" "$out_stage" >"$copy" || { echo "out-stage-reset: FAIL edit $case_dir"; exit 1; }
    if cmp -s "$out_stage" "$copy"; then
        echo "out-stage-reset: FAIL edit $case_dir changes nothing"
        exit 1
    fi
    out_stage=$copy
fi

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_out_stage_reset -Mdir "$out/obj" -o sim \
  rtl/common/llr_reset_sync.sv "$out_stage" tb/tb_out_stage_reset.sv \
  >"$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "out-stage-reset: FAIL build $name"; exit 1; }

timeout 60 "$out/obj/sim" >"$out/run.log" 2>&1
status=$?
grep -E "^(FAIL|out stage reset)" "$out/run.log" | head -n 20
if [ $status -ne 0 ] || ! grep -q "^OUT STAGE RESET PASS" "$out/run.log"; then
    echo "out-stage-reset: FAIL $name, see $out/run.log"
    exit 1
fi
echo "out-stage-reset: PASS $name"
