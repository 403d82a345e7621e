#!/usr/bin/env bash
# VAM_SCAN_DB picks the database, VAM_CAPTURE_REFERENCE the netlist that gives
# the expected bits, VAM_CAPTURE_BUILD the work folder, VAM_CAPTURE_EDIT a Tcl
# script that alters the database's netlist, VAM_CAPTURE_RUNS the number of
# simulations (seeds 1 to N, VAM_CAPTURE_JOBS at a time) and
# VAM_CAPTURE_PATTERNS the captures in each
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=$(realpath -m "${VAM_SCAN_DB:-$root/build/flow/final.odb}")
reference=$(realpath -m "${VAM_CAPTURE_REFERENCE:-$(dirname "$database")/results/asap7/vam/base/1_2_yosys.v}")
work=$(realpath -m "${VAM_CAPTURE_BUILD:-$root/build/scan_capture}")
edit=${VAM_CAPTURE_EDIT:-}
runs=${VAM_CAPTURE_RUNS:-4}
jobs=${VAM_CAPTURE_JOBS:-4}
patterns=${VAM_CAPTURE_PATTERNS:-1}
stdcells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL $*"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -f "$reference" ] || fail "no reference netlist $reference"
[[ "$runs" =~ ^[1-9][0-9]*$ && "$jobs" =~ ^[1-9][0-9]*$ && "$patterns" =~ ^[1-9][0-9]*$ ]] \
  || fail "runs, jobs and patterns must be positive counts"
mkdir -p "$work"
rm -rf "$work"/{vam.v,chains.txt,chain_registers.txt,capture_registers.txt,capture_points.txt,reference.v} \
  "$work"/{capture.svh,capture_sizes.svh,scan_capture.vvp,runs}
cd "$root"
start=$(date +%s)

# final netlist, chain order and macros from the database
VAM_SCAN_DB=$database VAM_SCAN_BUILD=$work VAM_THREADS=2 \
  openroad -no_init -no_splash -exit -threads 2 tests/scan_capture/write_tables.tcl > "$work/write_tables.log" 2>&1 \
  || { tail -n 20 "$work/write_tables.log"; fail "netlist writer"; }
grep '^scan chains:' "$work/write_tables.log"
if [ -n "$edit" ]; then
  [ -f "$edit" ] || fail "no netlist edit $edit"
  tclsh "$edit" "$work/vam.v" "$work/capture_registers.txt" || fail "netlist edit $edit"
fi

# reference netlist and the testbench's tables
python3 tests/scan_capture/capture_tables.py "$work/vam.v" "$work/capture_registers.txt" "$reference" "$work" \
  || fail "capture tables"

models=(
  "$stdcells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
  "$stdcells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$stdcells/empty.v"
  tests/scan_shift/delayed_registers.v
  tests/scan_capture/reference_register.v
  tb/models/fakeram_256x128.sv
  tb/models/fakeregfile_128x64.sv
  rtl/thermal_droop_sensor.sv
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "no model $file"
done

iverilog -g2012 -s vam_capture_tb -I "$work" -o "$work/scan_capture.vvp" \
  tests/scan_capture/vam_capture_tb.sv "$work/vam.v" "$work/reference.v" "${models[@]}" > "$work/compile.log" 2>&1 \
  || { tail -n 20 "$work/compile.log"; fail "compile"; }
compiled=$(date +%s)

# independent seeds side by side
mkdir -p "$work/runs"
for seed in $(seq 1 "$runs"); do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  (
    status=0
    vvp -n "$work/scan_capture.vvp" +points="$work/capture_points.txt" +seed="$seed" +patterns="$patterns" "$@" \
      > "$work/runs/seed$seed.log" 2>&1 || status=$?
    echo "$status" > "$work/runs/seed$seed.status"
  ) &
done
wait
finished=$(date +%s)

failed=0
chains=$(wc -l < "$work/chains.txt")
for seed in $(seq 1 "$runs"); do
  echo "--- seed $seed"
  cat "$work/runs/seed$seed.log"
  status=$(cat "$work/runs/seed$seed.status" 2>/dev/null || echo missing)
  if [ "$status" != 0 ] || ! grep -Eqx "$((chains + 1)) passed, 0 failed" "$work/runs/seed$seed.log"; then
    echo "seed $seed: FAIL (exit status $status)"
    failed=$((failed + 1))
  fi
done
echo "netlists, tables and compile $((compiled - start)) s, $runs simulations $((finished - compiled)) s ($jobs at a time)"
[ "$failed" -eq 0 ] || fail "scan capture in $failed of $runs simulations"
echo "scan capture passed in $runs simulations"
