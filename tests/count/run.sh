#!/usr/bin/env bash
# arguments are passed to the simulation as plusargs, e.g. +seed=7, +rounds=40 or +done_bound=19
# COUNT_STORE names another count store file to test in place of rtl/vam_count.sv
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
count_store=${COUNT_STORE:-$root/rtl/vam_count.sv}
[ -f "$count_store" ] || { echo "count store file $count_store not found"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module vam_count_tb -Mdir "$work/obj" \
  "$root/rtl/vam_pkg.sv" "$count_store" "$root/rtl/vam_count_bank.sv" "$root/rtl/vam_count_ram.sv" \
  "$root/tb/models/fakeregfile_128x64.sv" "$root/tests/count/vam_count_tb.sv" > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; exit 1; }

"$work/obj/Vvam_count_tb" "$@" | tee "$work/count.log"

grep -Eq '^FIGURE control_wait_max [0-9]+$' "$work/count.log"
# the simulator's own report lines begin with "- "
grep -v '^- ' "$work/count.log" | tail -n 1 | grep -Eq '^[0-9]+ passed, 0 failed$'
