#!/usr/bin/env bash
# Builds the status counter bench with Verilator and runs it.
# Usage: status_counters.sh [CASE_DIR], where CASE_DIR holds an edit.sed for a copy of llr_config_sync.sv
set -u
cd "$(dirname "$0")/.."
case_dir=${1:-}
name=${case_dir:+$(basename "$case_dir")}
name=${name:-rtl}
out=build/status_counters/$name
mkdir -p "$out"

config_sync=rtl/top/llr_config_sync.sv
if [ -n "$case_dir" ]; then
    copy=$out/llr_config_sync.sv
    sed -E -f "$case_dir/edit.sed" "$config_sync" >"$copy" || { echo "status-counters: FAIL edit $case_dir"; exit 1; }
    if cmp -s "$config_sync" "$copy"; then
        echo "status-counters: FAIL edit $case_dir changes nothing"
        exit 1
    fi
    config_sync=$copy
fi

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_status_counters -Mdir "$out/obj" -o sim \
  rtl/common/llr_sync.sv rtl/common/llr_reset_sync.sv rtl/top/llr_apb_regs.sv "$config_sync" \
  tb/tb_apb_driver.sv tb/tb_status_counters.sv \
  >"$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "status-counters: FAIL build $name"; exit 1; }

timeout 60 "$out/obj/sim" >"$out/run.log" 2>&1
status=$?
grep -E "^(FAIL|status counters)" "$out/run.log" | head -n 20
if [ $status -ne 0 ] || ! grep -q "^STATUS COUNTERS PASS" "$out/run.log"; then
    echo "status-counters: FAIL $name, see $out/run.log"
    exit 1
fi
echo "status-counters: PASS $name"
