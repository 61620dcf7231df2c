#!/bin/bash
# a fresh checkout gives every source a new date, so make would redo every stage;
# stages whose inputs have the same content as when they were built are dated
# after their inputs again, in stage order, and the rest are left to make
set -euo pipefail
level=$1
dir=build/$level
mkdir -p "$dir"

digest() {
  cat "$@" 2>/dev/null | sha256sum | cut -d' ' -f1
}

mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")
synth_inputs=("${sources[@]}" flow/common/platform.mk "flow/$level/config.mk" flow/"$level"/*.sdc)
flow_inputs=(Makefile flow/common/* flow/barcoo_sf/plan.mk flow/"$level"/*)
synth_digest=$(digest "${synth_inputs[@]}")
flow_digest=$(digest "${flow_inputs[@]}")

# a build from before the digests were kept is left to its dates
if [ ! -f "$dir/synth.digest" ]; then
  printf '%s\n' "$synth_digest" > "$dir/synth.digest"
  printf '%s\n' "$flow_digest" > "$dir/flow.digest"
  exit 0
fi

# stale stages are removed, so that a failed rebuild can't leave them current
if [ "$(cat "$dir/synth.digest")" != "$synth_digest" ]; then
  echo "stage_stamp: $level synthesis inputs changed"
  rm -f "$dir"/[1-6]_*
  printf '%s\n' "$synth_digest" > "$dir/synth.digest"
  printf '%s\n' "$flow_digest" > "$dir/flow.digest"
  exit 0
fi
last=6
if [ "$(cat "$dir/flow.digest" 2>/dev/null)" != "$flow_digest" ]; then
  echo "stage_stamp: $level flow inputs changed, keeping synthesis only"
  rm -f "$dir"/[2-6]_*
  printf '%s\n' "$flow_digest" > "$dir/flow.digest"
  last=1
fi

sleep 1
find "$dir" -maxdepth 1 -type f ! -name "[1-6]_*" ! -name "*.digest" -exec touch {} +
for stage in $(seq 1 "$last"); do
  sleep 1
  find "$dir" -maxdepth 1 -name "${stage}_*" -exec touch {} +
done
