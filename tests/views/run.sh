#!/usr/bin/env bash
# read-back of the hand-off folder: flat and top-level timing sessions one at a time, then the comparison
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 3 ]; then
  echo "usage: $0 HANDOFF_DIR FLOW_DIR CHECK_DIR" >&2
  exit 2
fi
handoff=$1
flow=$2
out=$3
corners="slow typical fast"
modes="func shift"
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out"
export VAM_FLOW_DIR=$flow VIEWS_NETLIST=$handoff/final.v VIEWS_SPEF=$handoff/final.spef

failed=0
session() {
  local name=$1
  shift
  rm -f "$out/$name.tsv"
  if ! VIEWS_OUT=$out/$name.tsv timeout 3600 "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL session $name, see $out/$name.log"
    failed=1
  fi
}

started=$(date +%s)
for mode in $modes; do
  for corner in $corners; do
    VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_SDC=constraints/$mode.sdc \
      session flat_ports_${mode}_$corner sta -no_init -no_splash -exit -threads "${VAM_THREADS:-4}" tests/views/flat_ports.tcl
  done
done

# each mode and corner's models between kit registers in a top-level netlist of its own
model() {
  if [ "$1" = func ]; then echo "$handoff/vam_$2.lib"; else echo "$handoff/vam_$1_$2.lib"; fi
}
early_model() {
  if [ "$1" = func ]; then echo "$handoff/vam_early_$2.lib"; else echo "$handoff/vam_$1_early_$2.lib"; fi
}
for mode in $modes; do
  for corner in $corners; do
    label=${mode}_$corner
    if ! python3 tests/views/top_netlist.py --liberty "$(model "$mode" "$corner")" --flat "$out/flat_ports_$label.tsv" \
        --label "$label" --netlist "$out/top_$label.v" --paths "$out/top_paths_$label.tsv" > "$out/top_netlist_$label.log"; then
      cat "$out/top_netlist_$label.log"
      failed=1
      continue
    fi
    VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_MODEL=$(model "$mode" "$corner") \
      VIEWS_EARLY_MODEL=$(early_model "$mode" "$corner") VIEWS_TOP_NETLIST=$out/top_$label.v \
      VIEWS_PATHS=$out/top_paths_$label.tsv VIEWS_SDC=$handoff/vam_$label.sdc \
      session top_$label sta -no_init -no_splash -exit tests/views/top_paths.tcl
  done
done

# sign-off times the SDCs in OpenROAD
for mode in $modes; do
  for corner in $corners; do
    VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_SDC=constraints/$mode.sdc \
      session sdc_${mode}_${corner}_constraints openroad -no_init -no_splash -exit -threads "${VAM_THREADS:-4}" tests/views/sdc_slack.tcl
    VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_SDC=$handoff/vam_${mode}_$corner.sdc \
      session sdc_${mode}_${corner}_handoff openroad -no_init -no_splash -exit -threads "${VAM_THREADS:-4}" tests/views/sdc_slack.tcl
  done
done
echo "sessions took $(( $(date +%s) - started )) s"

arguments=(--top vam --lef "$handoff/vam.lef" --def "$flow/final.def"
  --supply VDD --supply VSS --supply VDDS
  --obstruct fakeram_256x128:M1,M2,M3,M4 --obstruct fakeregfile_128x64:M1,M2,M3,M4
  --obstruct thermal_droop_sensor:M1,M2,M3,M4,M5
  --macro-lef "$platform/lef/fakeram_256x128.lef" --macro-lef "$platform/lef/fakeregfile_128x64.lef"
  --macro-lef views/thermal_droop_sensor.lef)
for mode in $modes; do
  for corner in $corners; do
    label=${mode}_$corner
    arguments+=(--liberty "$label=$(model "$mode" "$corner")" --early "$label=$(early_model "$mode" "$corner")"
      --flat "$label=$out/flat_ports_$label.tsv" --top-level "$label=$out/top_$label.tsv")
  done
done
for mode in $modes; do
  for corner in $corners; do
    arguments+=(--sdc "${mode}_$corner=$out/sdc_${mode}_${corner}_constraints.tsv,$out/sdc_${mode}_${corner}_handoff.tsv")
  done
done
# shift models with scan_en held at 1, which make check-views writes into the check folder
for corner in $corners; do
  arguments+=(--held "shift_$corner=$out/vam_shift_held_$corner.lib,$(model shift "$corner")"
    --held-early "shift_$corner=$out/vam_shift_held_early_$corner.lib,$(early_model shift "$corner")")
done
python3 tests/views/check_views.py "${arguments[@]}" | tee "$out/check_views.txt"
result=${PIPESTATUS[0]}
if [ "$failed" -ne 0 ]; then
  echo "FAIL: a timing session did not finish"
  exit 1
fi
exit "$result"
