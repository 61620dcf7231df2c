#!/bin/bash
# usage: tests/check_slvt_bad.sh [BANK_DATABASE]
# the SLVT check on small databases (tests/cases/slvt_cells.tcl): it must pass those within the limit
# and fail every other; given a bank database, it must also fail it at a limit just under its share
set -uo pipefail
cd "$(dirname "$0")/.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=$(mktemp -d /tmp/slvt_bad.XXXXXX)
trap 'rm -rf "$work"' EXIT

if ! SLVT_CASES=$work PLATFORM_DIR=$flow_home/platforms/asap7 \
  openroad -no_init -no_splash -exit tests/cases/slvt_cells.tcl > "$work/cases.log" 2>&1; then
  tail -5 "$work/cases.log"
  echo "check_slvt_bad: FAIL, the test databases can't be built"
  exit 1
fi

misses=0

# expect NAME pass|fail PATTERN LIMIT DATABASES
expect() {
  local name=$1 wanted=$2 pattern=$3 limit=$4 databases=$5
  local output status
  output=$(SLVT_LIMIT=$limit SLVT_DBS=$databases openroad -no_init -no_splash -exit scripts/check_slvt.tcl 2>&1)
  status=$?
  echo "$output" | sed "s/^/  $name: /"
  if [ "$wanted" = pass ] && { [ $status -ne 0 ] || ! grep -q "^PASS slvt" <<< "$output"; }; then
    echo "check_slvt_bad: MISS $name should pass"
    misses=$((misses + 1))
  elif [ "$wanted" = fail ] && { [ $status -eq 0 ] || ! grep -q "^FAIL slvt" <<< "$output"; }; then
    echo "check_slvt_bad: MISS $name should fail"
    misses=$((misses + 1))
  elif ! grep -q -- "$pattern" <<< "$output"; then
    echo "check_slvt_bad: MISS $name does not report '$pattern'"
    misses=$((misses + 1))
  fi
}

bank=sf_bank:$work/bank.odb
xbar=sf_xbar:$work/xbar.odb
expect at_limit pass "sf_bank  *- *20 *7 *13 .* 35.00" 35 "$bank"
expect one_over fail "sf_bank 38.10% (8 of 21)" 35 "sf_bank:$work/bank_over.odb"
expect lowered fail "sf_bank 35.00% (7 of 20)" 34.9 "$bank"
expect slice pass "slice  *- *100 *33 .* 33.00" 35 "$bank $xbar barcoo_sf:$work/top.odb"
expect top_over fail "over the 35% limit: barcoo_sf 40.00% (4 of 10)$" 35 "$bank $xbar barcoo_sf:$work/top_over.odb"
expect no_xbar fail "places sf_xbar, whose database is not given" 35 "$bank barcoo_sf:$work/top.odb"
expect wrong_level fail "holds sf_bank, not sf_xbar" 35 "sf_xbar:$work/bank.odb"
expect no_cells fail "sf_bank has no cell to count" 35 "sf_bank:$work/bank_empty.odb"
expect no_database fail "is missing" 35 "sf_bank:$work/none.odb"
expect no_limit fail "no limit given" "" "$bank"

# the bank as built, at a limit just over its share and just under it
if [ $# -gt 0 ]; then
  output=$(SLVT_LIMIT=100 SLVT_DBS=sf_bank:$1 openroad -no_init -no_splash -exit scripts/check_slvt.tcl 2>&1)
  share=$(awk '$1 == "sf_bank" {print $8}' <<< "$output")
  if [ -z "$share" ]; then
    echo "$output"
    echo "check_slvt_bad: MISS the bank in $1 was not counted"
    misses=$((misses + 1))
  else
    expect built_over pass "sf_bank .* $share " "$(awk -v share="$share" 'BEGIN {print share + 0.01}')" "sf_bank:$1"
    expect built_under fail "over the .* limit: sf_bank $share%" "$(awk -v share="$share" 'BEGIN {print share - 0.01}')" \
      "sf_bank:$1"
  fi
fi

if [ $misses -gt 0 ]; then
  echo "check_slvt_bad: FAIL, $misses case(s) missed"
  exit 1
fi
echo "check_slvt_bad: PASS, databases within the limit pass and every other fails"
