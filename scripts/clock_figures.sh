#!/usr/bin/env bash
# usage: scripts/clock_figures.sh
# insertion delay, skew and clock-tree slew of each partition alone and of the linked slice, in every mode
# at every corner, from the final netlists (FINAL_barcoo_sf, FINAL_sf_bank, FINAL_sf_xbar) and the
# sign-off's extraction of each level (SIGNOFF_DIR); fails where a slew is over a limit that the
# constraints set on clock paths
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
top_dir=${FINAL_barcoo_sf:-build/barcoo_sf}
bank_dir=${FINAL_sf_bank:-build/sf_bank}
xbar_dir=${FINAL_sf_xbar:-build/sf_xbar}
signoff_dir=${SIGNOFF_DIR:-build/signoff}
levels=${CLOCK_LEVELS:-sf_bank sf_xbar barcoo_sf}
modes=${CLOCK_MODES:-func shift}
corners=${CLOCK_CORNERS:-slow typ fast}
sdc_dir=${CLOCK_SDC_DIR:-flow}
out=${CLOCK_DIR:-build/clock_figures}
threads=${NUM_CORES:-2}
start=$(date +%s)

fail() {
  echo "clock figures: FAIL, $*" | tee -a "$out/summary.txt" >&2
  exit 1
}

mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log "$out"/*.sdc

settings=$(make --no-print-directory -s -C "$flow_home" DESIGN_CONFIG="$root/flow/sf_bank/config.mk" \
  WORK_HOME="$root/$out/flow" print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TC_NLDM_LIB_FILES print-FAKERAM_LIB) ||
  fail "the platform's Liberty lists can't be read"
setting() {
  sed -n "s/^$1: *//p" <<< "$settings"
}

extraction() {
  case $1 in
    slow) echo SS ;;
    typ) echo TT ;;
    fast) echo FF ;;
  esac
}

# partition instances of the top, by the module that each one places
instances() {
  sed -n -E "s/^ *$1 +([^ (]+) *\(.*/\1/p" "$top_dir/6_final.v" | sed 's/^\\//'
}

# the flow frees scan enable, while the functional mode holds it low
unset SCAN_EN_FREE

failures=0
for level in $levels; do
  case $level in
    sf_bank) netlists=$bank_dir/6_final.v ;;
    sf_xbar) netlists=$xbar_dir/6_final.v ;;
    barcoo_sf) netlists="$top_dir/6_final.v $bank_dir/6_final.v $xbar_dir/6_final.v" ;;
    *) fail "$level is no level of the slice" ;;
  esac
  for file in $netlists; do
    [ -f "$file" ] || fail "$file is missing"
  done
  if [ "$level" = barcoo_sf ]; then
    banks=$(instances sf_bank)
    crossbars=$(instances sf_xbar)
    [ "$(wc -w <<< "$banks")" -eq 4 ] && [ "$(wc -w <<< "$crossbars")" -eq 1 ] ||
      fail "$top_dir/6_final.v places '$banks' of sf_bank and '$crossbars' of sf_xbar, not 4 and 1"
  fi
  for mode in $modes; do
    sdc=$sdc_dir/$level/$mode.sdc
    [ -f "$sdc" ] || fail "$sdc is missing"
    for corner in $corners; do
      case $corner in
        slow) libraries=$(setting SLOW_LIB_FILES) ;;
        fast) libraries=$(setting FAST_LIB_FILES) ;;
        typ) libraries="$(setting TC_NLDM_LIB_FILES) $(setting FAKERAM_LIB)" ;;
        *) fail "$corner is no corner (slow, typ, fast)" ;;
      esac
      [ -n "$libraries" ] || fail "no Liberty for the $corner corner"
      spef=$(extraction "$corner").spef
      spefs=$signoff_dir/$level/parasitics/$spef
      if [ "$level" = barcoo_sf ]; then
        for instance in $banks; do
          spefs="$spefs $instance:$signoff_dir/sf_bank/parasitics/$spef"
        done
        spefs="$spefs $crossbars:$signoff_dir/sf_xbar/parasitics/$spef"
      fi
      for entry in $spefs; do
        [ -f "${entry#*:}" ] || fail "${entry#*:} is missing; the sign-off run of that level extracts it"
      done
      stem=$out/${level}_${mode}_$corner
      echo "clock figures: $level $mode $corner started"
      FLAT_TOP=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc FLAT_LIBS="$libraries" \
        FLAT_NETLISTS="$netlists" FLAT_SPEFS="$spefs" CLOCK_OUT=$stem.txt \
        sta -no_init -no_splash -threads "$threads" -exit scripts/clock_figures.tcl > "$stem.log" 2>&1
      code=$?
      if ! grep -q "^figure slew " "$stem.txt" 2> /dev/null; then
        grep "FAIL" "$stem.txt" "$stem.log" 2> /dev/null | sort -u >&2 || tail -20 "$stem.log" >&2
        fail "the $level $mode $corner session stopped (exit $code), see $stem.log"
      fi
      if [ $code -ne 0 ]; then
        grep "^clock figures: FAIL" "$stem.txt" >&2
        failures=$((failures + 1))
      fi
    done
  done
done

# one table of every session
{
  echo "clock figures, $(date '+%Y-%m-%d %H:%M')"
  echo
  printf '%-10s %-6s %-5s %-10s %6s %9s %9s %9s %8s\n' level mode corner sinks_of count min_ps mean_ps max_ps skew_ps
  for level in $levels; do
    for mode in $modes; do
      for corner in $corners; do
        sed -n "s/^figure insertion \S* \S* \S* //p" "$out/${level}_${mode}_$corner.txt" | while read -r group fields; do
          declare -A figure=()
          for field in $fields; do
            figure[${field%%=*}]=${field#*=}
          done
          printf '%-10s %-6s %-5s %-10s %6s %9s %9s %9s %8s\n' "$level" "$mode" "$corner" "$group" "${figure[sinks]}" \
            "${figure[min]}" "${figure[mean]}" "${figure[max]}" "${figure[skew]}"
          unset figure
        done
      done
    done
  done
  echo
  printf '%-10s %-6s %-5s %9s %9s %9s %6s\n' level mode corner tree_pins worst_ps limit_ps over
  for level in $levels; do
    for mode in $modes; do
      for corner in $corners; do
        sed -n "s/^figure slew \S* \S* \S* //p" "$out/${level}_${mode}_$corner.txt" | while read -r fields; do
          declare -A figure=()
          for field in $fields; do
            figure[${field%%=*}]=${field#*=}
          done
          printf '%-10s %-6s %-5s %9s %9s %9s %6s\n' "$level" "$mode" "$corner" "${figure[pins]}" "${figure[worst]}" \
            "${figure[limit]}" "${figure[over]}"
          unset figure
        done
      done
    done
  done
  echo
  echo "sinks_of: all sinks of the level, the top's own, or those of one partition instance; min, mean and max are"
  echo "the late arrival of the rising edge at the sinks, with the constraints' derates; details in LEVEL_MODE_CORNER.txt"
} > "$out/summary.txt"
cat "$out/summary.txt"

elapsed=$(( $(date +%s) - start ))
if [ $failures -gt 0 ]; then
  echo "clock figures: FAIL, $failures sessions with clock slews over their limit, in $elapsed s" | tee -a "$out/summary.txt"
  exit 1
fi
echo "clock figures: PASS in $elapsed s" | tee -a "$out/summary.txt"
