#!/usr/bin/env bash
# Builds the lane-level overrun bench with Verilator and runs it.
# Usage: lane_overrun.sh DEPTH [jitter|nojitter]
set -u
cd "$(dirname "$0")/.."
depth=${1:-10}
mode=${2:-jitter}
out=build/lane_overrun/depth${depth}_${mode}
mkdir -p "$out"

defines=()
if [ "$mode" = jitter ]; then
    defines+=(-DLLR_SYNC_JITTER)
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style "${defines[@]}" -GDEPTH="$depth" \
  --top-module tb_lane_overrun -Mdir "$out/obj" -o sim \
  rtl/common/llr_sync.sv rtl/common/llr_reset_sync.sv rtl/common/llr_icg.sv rtl/common/llr_eb.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv rtl/plane/llr_rx_lane.sv tb/tb_lane_overrun.sv \
  >"$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "lane-overrun: FAIL build"; exit 1; }

timeout 120 "$out/obj/sim" >"$out/run.log" 2>&1
status=$?
grep -E "^(FAIL|lane overrun)" "$out/run.log" | head -n 20
if [ $status -ne 0 ] || ! grep -q "^LANE OVERRUN PASS" "$out/run.log"; then
    echo "lane-overrun: FAIL depth $depth $mode, see $out/run.log"
    exit 1
fi
echo "lane-overrun: PASS depth $depth $mode"
