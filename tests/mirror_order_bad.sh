#!/bin/bash
# the bench's mirror-order check (tb/sf_write_probe.sv and the scoreboard's sram_write) on a few writes of its own:
# primary before mirror must pass, and a mirror write with no primary before it, or in the edge of its primary
# write, must each be reported
set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d /tmp/mirror_order_bad.XXXXXX)
trap 'rm -rf "$work"' EXIT

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" --top-module mirror_order_tb \
    -o mirror_order model/sf_model.sv tb/sf_scoreboard.sv tb/sf_write_probe.sv tests/cases/mirror_order_tb.sv \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "mirror_order_bad: FAIL, the test bench can't be built"
  exit 1
fi
output=$("$work/obj/mirror_order" 2>&1)
echo "$output" | sed 's/^/  /'

misses=0

# expect CASE ERRORS [PATTERN]
expect() {
  local name=$1 errors=$2 pattern=${3:-}
  if ! grep -q "^case $name: $errors errors" <<< "$output"; then
    echo "mirror_order_bad: MISS $name should give $errors errors"
    misses=$((misses + 1))
  elif [ -n "$pattern" ] && ! sed -n "/^case $name\$/,/^case $name:/p" <<< "$output" | grep -q -- "$pattern"; then
    echo "mirror_order_bad: MISS $name does not report '$pattern'"
    misses=$((misses + 1))
  fi
}

expect in_order 0
expect no_primary 1 "mirror row 145 of bank 3 (.write_probe[^)]*) written with 00ff00ff00ff00ff before any write of its primary row in bank 0"
expect same_cycle_0 1 "mirror row 161 of bank 3 (.write_probe[^)]*) written in the cycle of its primary write"
expect same_cycle_3 1 "mirror row 162 of bank 0 (.write_probe[^)]*) written in the cycle of its primary write"

if [ $misses -gt 0 ]; then
  echo "mirror_order_bad: FAIL, $misses case(s) missed"
  exit 1
fi
echo "mirror_order_bad: PASS, writes in order pass and each bad order is reported"
