#!/bin/bash
# a fresh checkout gives every source a new date, so make would redo every stage;
# stages whose inputs have the same content as when they were built are dated
# after their inputs again, in stage order, and the first changed stage and all
# later ones are removed and left to make
set -euo pipefail
level=$1
dir=build/$level
mkdir -p "$dir"

# a file that does not exist adds nothing
digest() {
  for file in "$@"; do
    if [ -f "$file" ]; then
      cat "$file"
    fi
  done | sha256sum | cut -d' ' -f1
}

# inputs by the first stage that reads them; settings of a later stage live in
# that stage's own file, so that changing them keeps the earlier databases; the flow
# reads only the functional constraints, and the other modes serve the analyses
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")
late_files=(
  flow/common/scan_stitch.tcl flow/common/rc.tcl "flow/$level/place.mk" "flow/$level/channel_feed.tcl" "flow/$level/channel_release.tcl"
  "flow/$level/place_fixed.tcl" "flow/$level/link_place.tcl" "flow/$level/place_repair.tcl" "flow/$level/route_hold.tcl"
  flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/clock_tree.tcl "flow/$level/cts.mk" "flow/$level/cts_post.tcl"
  "flow/$level/route.mk" flow/common/route.tcl "flow/$level/route.tcl" "flow/$level/guides.tcl" "flow/$level/repair_limit.tcl" "flow/$level/repair_buffers.tcl"
  flow/common/layer_rc.tcl "flow/$level/finish.mk"
)
analysis_files=(flow/common/image.py flow/common/image_def.tcl flow/common/report_stage.tcl "flow/$level/eco.mk" flow/"$level"/eco_*.tcl)
stage_files=(
  [1]="${sources[*]} flow/common/platform.mk flow/common/dont_use.mk flow/$level/config.mk flow/$level/func.sdc"
  [2]="$(for file in flow/common/* flow/barcoo_sf/plan.mk flow/"$level"/*; do
           case " ${late_files[*]} ${analysis_files[*]} flow/common/platform.mk flow/common/dont_use.mk flow/$level/config.mk " in
             *" $file "*) ;;
             *) [[ $file == *.sdc ]] || echo "$file" ;;
           esac
         done | sort -u | tr '\n' ' ')"
  [3]="flow/common/scan_stitch.tcl flow/common/rc.tcl flow/$level/place.mk flow/$level/channel_feed.tcl flow/$level/channel_release.tcl flow/$level/place_fixed.tcl flow/$level/link_place.tcl flow/$level/place_repair.tcl"
  [4]="flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/clock_tree.tcl flow/$level/cts.mk flow/$level/cts_post.tcl flow/$level/repair_limit.tcl flow/$level/repair_buffers.tcl"
  [5]="flow/$level/route.mk flow/common/route.tcl flow/$level/route.tcl flow/$level/guides.tcl flow/$level/route_hold.tcl"
  [6]="flow/common/layer_rc.tcl flow/$level/finish.mk"
)

# the top places, times and routes the partitions from their views, so new views redo it from the floorplan
if [ "$level" = barcoo_sf ]; then
  stage_files[2]+=" $(echo build/abstract/sf_{bank,xbar}.lef build/abstract/sf_{bank,xbar}_{slow,fast}.lib)"
fi

# a build without digests is taken as built from the present inputs
changed=7
for stage in 1 2 3 4 5 6; do
  # shellcheck disable=SC2086
  now=$(digest ${stage_files[$stage]})
  if [ ! -f "$dir/stage$stage.digest" ]; then
    printf '%s\n' "$now" > "$dir/stage$stage.digest"
  elif [ "$(cat "$dir/stage$stage.digest")" != "$now" ] && [ "$changed" -gt "$stage" ]; then
    changed=$stage
  fi
done

# stale stages are removed, so that a failed rebuild can't leave them current
if [ "$changed" -le 6 ]; then
  echo "stage_stamp: $level inputs of stage $changed changed, keeping the stages before it"
  for stage in $(seq "$changed" 6); do
    rm -f "$dir/${stage}"_*
    # shellcheck disable=SC2086
    digest ${stage_files[$stage]} > "$dir/stage$stage.digest"
  done
fi

sleep 1
find "$dir" -maxdepth 1 -type f ! -name "[1-6]_*" ! -name "*.digest" -exec touch {} +
for stage in $(seq 1 $((changed - 1))); do
  sleep 1
  find "$dir" -maxdepth 1 -name "${stage}_*" -exec touch {} +
done
