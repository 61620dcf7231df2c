#!/usr/bin/env bash
# usage: scripts/route_stages.sh
# the lookup's register stages to every bank, timed flat at the slow corner from the final netlists and
# parasitics of every level (FINAL_barcoo_sf, FINAL_sf_bank and FINAL_sf_xbar name their folders), with
# the routed length of each stage's nets from the final databases
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
top_dir=${FINAL_barcoo_sf:-build/barcoo_sf}
bank_dir=${FINAL_sf_bank:-build/sf_bank}
xbar_dir=${FINAL_sf_xbar:-build/sf_xbar}
out=${ROUTE_DIR:-build/route_stages}
threads=${NUM_CORES:-2}

fail() {
  echo "route stages: FAIL, $*" >&2
  exit 1
}

mkdir -p "$out"
rm -f "$out"/*.nets "$out"/*.cells "$out"/*.log "$out"/stages.txt
for file in $top_dir/6_final.{odb,v,spef} $bank_dir/6_final.{odb,v,spef} $xbar_dir/6_final.{odb,v,spef} flow/barcoo_sf/func.sdc; do
  [ -f "$file" ] || fail "$file is missing"
done

# routed nets and placed instances of each level
geometry=
for entry in barcoo_sf:$top_dir sf_bank:$bank_dir sf_xbar:$xbar_dir; do
  level=${entry%%:*}
  GEOMETRY_DB=${entry#*:}/6_final.odb GEOMETRY_OUT=$out/$level \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/route_geometry.tcl > "$out/${level}_geometry.log" 2>&1 ||
    { tail -5 "$out/${level}_geometry.log" >&2; fail "the geometry of $level was not written"; }
  geometry="$geometry $level:$out/$level"
done

settings=$(make --no-print-directory -s -C "$flow_home" DESIGN_CONFIG="$root/flow/sf_bank/config.mk" \
  WORK_HOME="$root/$out/flow" print-SLOW_LIB_FILES) || fail "the platform's Liberty lists can't be read"
libraries=$(sed -n "s/^SLOW_LIB_FILES: *//p" <<< "$settings")
[ -n "$libraries" ] || fail "no Liberty for the slow corner"

# the flow frees scan enable, while the functional mode holds it low
unset SCAN_EN_FREE
FLAT_TOP=barcoo_sf FLAT_SDC=flow/barcoo_sf/func.sdc FLAT_LIBS="$libraries" \
  FLAT_NETLISTS="$top_dir/6_final.v $bank_dir/6_final.v $xbar_dir/6_final.v" \
  FLAT_SPEFS="$top_dir/6_final.spef u_bank0:$bank_dir/6_final.spef u_bank1:$bank_dir/6_final.spef u_bank2:$bank_dir/6_final.spef u_bank3:$bank_dir/6_final.spef u_xbar:$xbar_dir/6_final.spef" \
  ROUTE_GEOMETRY="$geometry" ROUTE_OUT=$out/stages.txt \
  sta -no_init -no_splash -threads "$threads" -exit scripts/route_stages.tcl > "$out/stages.log" 2>&1
code=$?
grep -q "^route stages: bank .* is the farthest" "$out/stages.txt" 2> /dev/null && [ $code -eq 0 ] && exit 0
grep "FAIL" "$out/stages.txt" "$out/stages.log" 2> /dev/null | sort -u >&2 || tail -20 "$out/stages.log" >&2
fail "exit $code, see $out/stages.txt"
