#!/usr/bin/env bash
# usage: scripts/flat_timing.sh
# times the slice flat from the final netlists and parasitics of every level (FINAL_barcoo_sf, FINAL_sf_bank and
# FINAL_sf_xbar name their folders, build/LEVEL unless given); FLAT_TOP, FLAT_NETLISTS,
# FLAT_SPEFS, FLAT_MODES, FLAT_CORNERS and FLAT_OUT time another hierarchy or a part of it
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
top=${FLAT_TOP:-barcoo_sf}
top_dir=${FINAL_barcoo_sf:-build/barcoo_sf}
bank_dir=${FINAL_sf_bank:-build/sf_bank}
xbar_dir=${FINAL_sf_xbar:-build/sf_xbar}
netlists=${FLAT_NETLISTS:-$top_dir/6_final.v $bank_dir/6_final.v $xbar_dir/6_final.v}
spefs=${FLAT_SPEFS:-$top_dir/6_final.spef u_bank0:$bank_dir/6_final.spef u_bank1:$bank_dir/6_final.spef u_bank2:$bank_dir/6_final.spef u_bank3:$bank_dir/6_final.spef u_xbar:$xbar_dir/6_final.spef}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
out=${FLAT_OUT:-build/flat_timing}
paths=${FLAT_PATHS:-10}
endpoints=${FLAT_ENDPOINTS:-1000}
threads=${NUM_CORES:-2}
start=$(date +%s)

fail() {
  echo "flat timing: FAIL, $*" | tee -a "$out/summary.txt" >&2
  exit 1
}

mkdir -p "$out"
rm -f "$out"/summary.txt "$out"/results.txt "$out"/*_slow.* "$out"/*_fast.*

# every file, and parasitics no older than their netlist
missing=()
for mode in $modes; do
  [ -f "flow/$top/$mode.sdc" ] || missing+=("flow/$top/$mode.sdc")
done
for file in $netlists; do
  [ -f "$file" ] || missing+=("$file")
done
for entry in $spefs; do
  file=${entry#*:}
  if [ ! -f "$file" ]; then
    missing+=("$file")
  elif [ -f "${file%.spef}.v" ] && [ "$file" -ot "${file%.spef}.v" ]; then
    fail "$file is older than ${file%.spef}.v, so it belongs to an earlier layout"
  fi
done
if [ ${#missing[@]} -gt 0 ]; then
  fail "missing $(printf "%s\n" "${missing[@]}" | sort -u | paste -sd " ")"
fi

# cell and sram views; the bank's settings are used, because the top's add the partitions' abstracts
settings=$(make --no-print-directory -s -C "$flow_home" DESIGN_CONFIG="$root/flow/sf_bank/config.mk" \
  WORK_HOME="$root/$out/flow" print-SLOW_LIB_FILES print-FAST_LIB_FILES) || fail "the platform's Liberty lists can't be read"

# the flow frees scan enable, while the functional mode holds it low
unset SCAN_EN_FREE

for mode in $modes; do
  for corner in $corners; do
    libraries=$(sed -n "s/^$(tr '[:lower:]' '[:upper:]' <<< "$corner")_LIB_FILES: *//p" <<< "$settings")
    [ -n "$libraries" ] || fail "no Liberty for the $corner corner"
    log=$out/${mode}_$corner.log
    echo "flat timing: $mode $corner started"
    FLAT_TOP=$top FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=flow/$top/$mode.sdc FLAT_LIBS="$libraries" \
      FLAT_NETLISTS="$netlists" FLAT_SPEFS="$spefs" FLAT_OUT=$out FLAT_PATHS=$paths FLAT_ENDPOINTS=$endpoints \
      sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
    code=$?
    result=$(grep "^result $mode $corner " "$out/${mode}_$corner.txt" 2> /dev/null)
    if [ $code -ne 0 ] || [ -z "$result" ]; then
      grep "^flat timing: FAIL" "$log" >&2 || tail -20 "$log" >&2
      fail "the $mode $corner session stopped (exit $code), see $log"
    fi
    sed -n '/^slack (ps)/,/^worst crossing/p' "$out/${mode}_$corner.txt"
    echo "$result" >> "$out/results.txt"
  done
done

# verdict: setup and hold in every mode at both corners
misses=()
{
  echo "flat timing of $top, $(date "+%Y-%m-%d %H:%M")"
  echo
  printf '%-6s %-6s %12s %12s %12s %12s %15s %15s\n' mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps crossing_setup crossing_hold
  while read -r _ mode corner fields; do
    declare -A figure=()
    for field in $fields; do
      figure[${field%%=*}]=${field#*=}
    done
    printf '%-6s %-6s %12s %12s %12s %12s %15s %15s\n' "$mode" "$corner" "${figure[setup_wns]}" "${figure[setup_tns]}" \
      "${figure[hold_wns]}" "${figure[hold_tns]}" "${figure[crossing_setup]}" "${figure[crossing_hold]}"
    for check in setup hold; do
      case ${figure[${check}_wns]} in
        none) misses+=("flat timing: no $check path timed in $mode at $corner") ;;
        -*) misses+=("flat timing: $check fails in $mode at $corner, ${figure[${check}_wns]} ps") ;;
        [0-9]*) ;;
        *) misses+=("flat timing: unparsed $check slack '${figure[${check}_wns]}' in $mode at $corner") ;;
      esac
    done
    unset figure
  done < "$out/results.txt"
  echo
  [ ${#misses[@]} -eq 0 ] || printf '%s\n' "${misses[@]}"
  echo "details in ${out}/MODE_CORNER.txt, path reports in ${out}/MODE_CORNER_paths.rpt"
} > "$out/summary.txt"
cat "$out/summary.txt"

elapsed=$(( $(date +%s) - start ))
if [ ${#misses[@]} -ne 0 ]; then
  echo "flat timing: $top FAIL in $elapsed s" | tee -a "$out/summary.txt"
  exit 1
fi
echo "flat timing: $top PASS in $elapsed s" | tee -a "$out/summary.txt"
