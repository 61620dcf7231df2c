#!/bin/bash
# the checks of every landing: bench, coverage and mutants, the bank through placement,
# early sign-off of every level, the floorplan and SLVT share of the placed bank, the flat-timing,
# SLVT, mirror-order and failover-payload checks on their bad inputs, and the four-state run
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
failed=()

run() {
  local name=$1
  shift
  echo "ci: $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "ci: $name passed"
  else
    echo "ci: $name FAILED (see $out/$name.log)"
    tail -20 "$out/$name.log"
    return 1
  fi
}

# function, coverage and mutants at every level
run bench_top signoff run signoff/barcoo_sf.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_barcoo_sf" -j 4 &
bench_top=$!
run bench_bank signoff run signoff/sf_bank.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_sf_bank" -j 3 &
bench_bank=$!
run bench_xbar signoff run signoff/sf_xbar.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_sf_xbar" -j 3 &
bench_xbar=$!

# the bank through placement, then its constraints and floorplan
(
  run place_bank make bank-place &&
  run early_bank signoff run signoff/sf_bank.toml --early build/sf_bank/3_place.odb --out "$out/early_sf_bank" -j 2 &&
  run floorplan_bank env CHECK_LEVEL=sf_bank CHECK_DB=build/sf_bank/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl &&
  run flat_timing_bad tests/flat_timing_bad.sh build/sf_bank/3_place.odb &&
  run slvt_bank make --no-print-directory check-slvt SLVT_DBS=sf_bank:build/sf_bank/3_place.odb &&
  run slvt_bad tests/check_slvt_bad.sh build/sf_bank/3_place.odb
) &
flow_bank=$!

# the crossbar and the top from their synthesized netlists; the top keeps the
# partitions as black boxes until their abstracts are built
(
  run synth_xbar make xbar-synth &&
  run early_xbar signoff run signoff/sf_xbar.toml --early build/sf_xbar/1_2_yosys.v --out "$out/early_sf_xbar" -j 2
) &
flow_xbar=$!
(
  run synth_top make top-netlist &&
  run early_top signoff run signoff/barcoo_sf.toml --early build/barcoo_sf/1_2_yosys.v --out "$out/early_barcoo_sf" -j 2
) &
flow_top=$!

run xcheck tests/xcheck/run.sh || failed+=(xcheck)
run keepout_bad tests/check_keepout_bad.sh || failed+=(keepout_bad)
run mirror_order_bad tests/mirror_order_bad.sh || failed+=(mirror_order_bad)
run failover_payload_bad tests/failover_payload_bad.sh || failed+=(failover_payload_bad)

for job in bench_top bench_bank bench_xbar flow_bank flow_xbar flow_top; do
  wait "${!job}" || failed+=("$job")
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "ci: FAILED: ${failed[*]}"
  exit 1
fi
echo "ci: every step passed"
