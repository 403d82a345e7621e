#!/usr/bin/env bash
# VAM_SCAN_DB picks the database, VAM_SCAN_BUILD the work folder and
# VAM_SCAN_EDIT a Tcl script that alters the netlist before the simulation
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=$(realpath -m "${VAM_SCAN_DB:-$root/build/flow/place.odb}")
work=$(realpath -m "${VAM_SCAN_BUILD:-$root/build/scan_shift}")
edit=${VAM_SCAN_EDIT:-}
stdcells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL $*"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
mkdir -p "$work"
rm -f "$work"/{vam.v,chains.txt,chain_registers.txt,scan_shift.vvp,scan_shift.log}
cd "$root"

# netlist and chain table from the database
start=$(date +%s)
VAM_SCAN_DB=$database VAM_SCAN_BUILD=$work VAM_THREADS=2 \
  openroad -no_init -no_splash -exit -threads 2 tests/scan_shift/write_netlist.tcl > "$work/write_netlist.log" 2>&1 \
  || { tail -n 20 "$work/write_netlist.log"; fail "netlist writer"; }
grep '^scan chains:' "$work/write_netlist.log"
if [ -n "$edit" ]; then
  [ -f "$edit" ] || fail "no netlist edit $edit"
  tclsh "$edit" "$work/vam.v" "$work/chain_registers.txt" || fail "netlist edit $edit"
fi

models=(
  "$stdcells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
  "$stdcells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$stdcells/empty.v"
  tests/scan_shift/delayed_registers.v
  tb/models/fakeram_256x128.sv
  tb/models/fakeregfile_128x64.sv
  rtl/thermal_droop_sensor.sv
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "no model $file"
done

iverilog -g2012 -s vam_scan_tb -o "$work/scan_shift.vvp" \
  tests/scan_shift/vam_scan_tb.sv "$work/vam.v" "${models[@]}" > "$work/compile.log" 2>&1 \
  || { tail -n 20 "$work/compile.log"; fail "compile"; }
compiled=$(date +%s)

status=0
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" "$@" \
  > "$work/scan_shift.log" 2>&1 || status=$?
finished=$(date +%s)
cat "$work/scan_shift.log"
echo "netlist and compile $((compiled - start)) s, simulation $((finished - compiled)) s"

[ "$status" -eq 0 ] || fail "simulation exit status $status"
chains=$(wc -l < "$work/chains.txt")
grep -Eqx "$chains passed, 0 failed" "$work/scan_shift.log" || fail "scan shift result"
