#!/usr/bin/env bash
# VAM_CLOCK_DB picks the database (its SPEF beside it, or VAM_CLOCK_SPEF),
# VAM_CLOCK_REPORT the report, VAM_CLOCK_BUILD the work folder, and
# VAM_CLOCK_FUNC_SDC and VAM_CLOCK_SHIFT_SDC the mode files
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=$(realpath -m "${VAM_CLOCK_DB:-$root/build/flow/final.odb}")
parasitics=$(realpath -m "${VAM_CLOCK_SPEF:-$(dirname "$database")/final.spef}")
report=$(realpath -m "${VAM_CLOCK_REPORT:-$(dirname "$database")/reports/clock_figures.rpt}")
work=$(realpath -m "${VAM_CLOCK_BUILD:-$root/build/clock_figures}")
func_sdc=$(realpath -m "${VAM_CLOCK_FUNC_SDC:-$root/constraints/func.sdc}")
shift_sdc=$(realpath -m "${VAM_CLOCK_SHIFT_SDC:-$root/constraints/shift.sdc}")

fail() {
  echo "FAIL $*"
  exit 1
}

for file in "$database" "$parasitics" "$func_sdc" "$shift_sdc"; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$work" "$(dirname "$report")"
rm -f "$work"/*.rows "$work"/*.log "$report"
cd "$root"

# one session for each mode and corner; the sensor clock exists in function only
declare -A sdc=([func]=$func_sdc [shift]=$shift_sdc)
declare -A clocks=([func]="clk axi_clk sns_clk" [shift]="clk axi_clk")
declare -A free=([func]="" [shift]="scan_en 1")
for mode in func shift; do
  for corner in slow fast; do
    run=${mode}_$corner
    VAM_FLOW_DIR=$work VAM_THREADS=2 VAM_SDC=${sdc[$mode]} VAM_CLOCK_DB=$database VAM_CLOCK_SPEF=$parasitics \
      VAM_CLOCK_MODE=$mode VAM_CLOCK_CORNER=$corner VAM_CLOCK_NAMES="${clocks[$mode]}" VAM_CLOCK_FREE="${free[$mode]}" VAM_CLOCK_ROWS=$work/$run.rows \
      openroad -no_init -no_splash -exit -threads 2 tests/clock_figures/clock_figures.tcl > "$work/$run.log" 2>&1 \
      || { grep -h '^FAIL' "$work/$run.log" || tail -n 20 "$work/$run.log"; fail "$run session"; }
    grep -q "^clock figures: $mode $corner done$" "$work/$run.log" || fail "$run session did not finish"
    echo "$run done"
  done
done

# every row complete and numeric, one for each clock and crossing direction
number='-?[0-9]+(\.[0-9]+)?'
clock_row="^clock (func|shift) (slow|fast) [a-z_]+ [0-9]+ [0-9]+ [0-9]+( $number){4}$"
phase_row="^phase (func|shift) (slow|fast) (axi_to_clk|clk_to_axi) [0-9]+( $number){5}$"
freed_row="^freed shift (slow|fast) [a-z_]+ [0-9]+ scan_en$"
ends_row="^ends (func|shift) (slow|fast) [a-z_]+ [^ ]+ [^ ]+$"
cat "$work"/{func,shift}_{slow,fast}.rows > "$work/all.rows"
while read -r line; do
  [[ $line =~ $clock_row || $line =~ $phase_row || $line =~ $freed_row || $line =~ $ends_row ]] || fail "unread row: $line"
done < "$work/all.rows"
[ "$(grep -c '^clock ' "$work/all.rows")" -eq 10 ] || fail "not 10 clock rows"
[ "$(grep -c '^ends ' "$work/all.rows")" -eq 10 ] || fail "not 10 sink rows"
[ "$(grep -c '^phase ' "$work/all.rows")" -eq 8 ] || fail "not 8 phase rows"

{
  echo "clock figures of $database"
  echo "parasitics $parasitics"
  echo "modes $func_sdc, $shift_sdc"
  echo
  echo "insertion delay: midpoint of the early and late arrival of the rising edge at each sink, ps"
  echo
  printf '%-6s %-6s %-8s %6s %9s %6s %8s %8s %8s %8s\n' mode corner clock sinks registers macros min mean max skew
  grep '^clock ' "$work/all.rows" | while read -r _ mode corner clock sinks registers macros low mean high skew; do
    printf '%-6s %-6s %-8s %6s %9s %6s %8s %8s %8s %8s\n' "$mode" "$corner" "$clock" "$sinks" "$registers" "$macros" \
      "$low" "$mean" "$high" "$skew"
  done
  # the flow's clock gate views leave no sink to free, so there may be no such row
  { grep '^freed ' "$work/all.rows" || true; } | while read -r _ mode corner clock count port; do
    echo "$mode $corner: $count $clock sinks behind the clock gate read with $port free"
  done
  echo
  printf '%-6s %-6s %-8s %-48s %s\n' mode corner clock "earliest sink" "latest sink"
  grep '^ends ' "$work/all.rows" | while read -r _ mode corner clock earliest latest; do
    printf '%-6s %-6s %-8s %-48s %s\n' "$mode" "$corner" "$clock" "$earliest" "$latest"
  done
  echo
  echo "phase: clk arrival minus axi_clk arrival at the two registers of each crossing pair, ps"
  echo "slack: worst setup and hold slack of the paths between those registers, ps"
  echo
  printf '%-6s %-6s %-11s %6s %8s %8s %8s %8s %8s\n' mode corner crossing pairs min mean max setup hold
  grep '^phase ' "$work/all.rows" | while read -r _ mode corner crossing pairs low mean high setup hold; do
    printf '%-6s %-6s %-11s %6s %8s %8s %8s %8s %8s\n' "$mode" "$corner" "$crossing" "$pairs" \
      "$low" "$mean" "$high" "$setup" "$hold"
  done
  echo
  echo "axi_clk port edge against the clk port edge that the crossings allow, ps"
  echo
  printf '%-6s %-6s %8s %8s\n' mode corner early late
  # an early axi_clk edge takes hold from the paths into clk and setup from
  # the paths into axi_clk, and a late one the opposite
  for mode in func shift; do
    for corner in slow fast; do
      read -r _ _ _ _ _ _ _ _ to_clk_setup to_clk_hold < <(grep "^phase $mode $corner axi_to_clk " "$work/all.rows")
      read -r _ _ _ _ _ _ _ _ to_axi_setup to_axi_hold < <(grep "^phase $mode $corner clk_to_axi " "$work/all.rows")
      early=$(awk -v a="$to_clk_hold" -v b="$to_axi_setup" 'BEGIN { printf "%.1f", (a < b ? a : b) }')
      late=$(awk -v a="$to_clk_setup" -v b="$to_axi_hold" 'BEGIN { printf "%.1f", (a < b ? a : b) }')
      printf '%-6s %-6s %8s %8s\n' "$mode" "$corner" "$early" "$late"
    done
  done
} > "$report"
cat "$report"
