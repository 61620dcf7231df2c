#!/bin/bash
# an ECO folder whose inputs have the same content as when it was built is dated after
# them again; one whose inputs changed is removed and left to make
set -euo pipefail
level=$1
# the last round (fix) reads the first round's result, whose digest counts for its source
round=${2:-eco}
dir=build/${level}_${round}

# the source database counts by its stage digests, and the level's own ECO steps by their
# scripts and the shared scripts that they source
digest() {
  for file in "$@"; do
    if [ -f "$file" ]; then
      cat "$file"
    fi
  done | sha256sum | cut -d' ' -f1
}
if [ "$round" = eco ]; then
  # only the steps that the round's settings name count, not the last round's
  steps=$(grep -hoE '(scripts|flow/[a-z_]+)/[A-Za-z0-9_]+\.tcl' "flow/$level/eco.mk" 2>/dev/null | sort -u || true)
  # shellcheck disable=SC2086
  sourced=$(grep -hoE 'scripts/[A-Za-z0-9_]+\.tcl' $steps /dev/null 2>/dev/null | sort -u || true)
  # shellcheck disable=SC2086
  now=$(digest build/"$level"/stage?.digest scripts/eco.mk scripts/eco.tcl scripts/vt_mix.tcl scripts/slvt.mk \
    scripts/eco_route.tcl "flow/$level/func.sdc" "flow/$level/eco.mk" $steps $sourced)
elif [ "$round" = fix ]; then
  # the round's steps, named in its settings, and the scripts that they source
  steps=$(grep -hoE '(scripts|flow/[a-z_]+)/[A-Za-z0-9_]+\.tcl' "flow/$level/fix.mk" 2>/dev/null | sort -u || true)
  # shellcheck disable=SC2086
  sourced=$(grep -hoE 'scripts/[A-Za-z0-9_]+\.tcl' $steps /dev/null 2>/dev/null | sort -u || true)
  # without the first round's digest the value differs from any that a built folder holds
  # shellcheck disable=SC2086
  now=$(digest "build/${level}_eco/eco.digest" scripts/eco_fix.mk scripts/eco.tcl scripts/vt_mix.tcl scripts/slvt.mk \
    scripts/eco_route.tcl scripts/eco_unblock.tcl "flow/$level/func.sdc" "flow/$level/fix.mk" $steps $sourced)
else
  echo "eco_stamp: unknown round $round" >&2
  exit 1
fi

# a folder without a digest is taken as built from the present inputs
if [ ! -d "$dir" ]; then
  exit 0
elif [ -f "$dir/eco.digest" ] && [ "$(cat "$dir/eco.digest")" != "$now" ]; then
  echo "eco_stamp: $level ECO inputs changed, $dir removed"
  rm -rf "$dir"
  exit 0
fi
printf '%s\n' "$now" > "$dir/eco.digest"
sleep 1
find -H "$dir" -maxdepth 1 -type f -name "5_*" -exec touch {} +
sleep 1
find -H "$dir" -maxdepth 1 -type f ! -name "5_*" -exec touch {} +
