#!/usr/bin/env bash
# Hand-off views of each level in build/views/LEVEL: GDS, LEF, Liberty a corner, netlist,
# SPEF, an SDC a mode and the pin order.
set -euo pipefail
for level in "$@"; do
  out=build/$level
  views=build/views/$level
  rm -rf "$views"
  mkdir -p "$views"
  for file in final.gds "$level.lef" "${level}_SS.lib" "${level}_TT.lib" "${level}_FF.lib" 6_final.v 6_final.spef; do
    test -s "$out/$file" || { echo "missing $out/$file" >&2; exit 1; }
  done
  cp "$out/final.gds" "$views/$level.gds"
  cp "$out/$level.lef" "$out/${level}_SS.lib" "$out/${level}_TT.lib" "$out/${level}_FF.lib" "$views/"
  cp "$out/6_final.v" "$views/$level.v"
  cp "$out/6_final.spef" "$views/$level.spef"

  # The hand-off SDC of each mode is resolved on the final database, since the committed
  # files source the sign-off installation's sdc.tcl and hold flow-only parts.
  for mode in func scan; do
    LEVEL=$level MODE=$mode HANDOFF_SDC=$views/$level.$mode.sdc openroad -no_init -no_splash -exit -threads 1 \
      scripts/handoff_sdc.tcl > "$out/logs/handoff_sdc_$mode.log" 2>&1 || { tail -n 20 "$out/logs/handoff_sdc_$mode.log"; exit 1; }
    test -s "$views/$level.$mode.sdc"
  done

  LEVEL=$level PIN_FILE=$views/$level.pins.csv openroad -no_init -no_splash -exit scripts/pin_order.tcl \
    > "$out/logs/pin_order.log" 2>&1 || { tail -n 20 "$out/logs/pin_order.log"; exit 1; }
  test -s "$views/$level.pins.csv"
  echo "$level views in $views: $(ls "$views" | tr '\n' ' ')"
done
