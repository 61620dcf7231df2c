#!/usr/bin/env bash
# usage: tests/cases/scan_broken.sh LEVEL DATABASE [PARTITION_DATABASE...]
# the shift must pass on the level as built and fail on each broken copy of its netlist
set -uo pipefail

level=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/scan/broken
mkdir -p "$work"

SCAN_SHIFT_DIR=$work/$level "$root/scripts/scan_shift.sh" "$level" "$@"
good=$?

partitions=()
for database in "${@:2}"; do
  partitions+=("$database")
done

status=0
[ $good -eq 0 ] || { echo "scan broken: the unbroken $level fails, so nothing is shown"; status=1; }
for mode in si se; do
  tclsh "$root/tests/cases/scan_broken.tcl" $mode "$work/$level/netlist_0.v" "$work/${level}_$mode.v" || exit 1
  if SCAN_SHIFT_DIR=$work/${level}_$mode "$root/scripts/scan_shift.sh" "$level" "$work/${level}_$mode.v" "${partitions[@]}"; then
    echo "scan broken: $mode case passed, so the shift check missed it"
    status=1
  else
    echo "scan broken: $mode case failed, as it must"
  fi
done
exit $status
