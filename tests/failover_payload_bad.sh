#!/bin/bash
# the bench's failover payload check (tb/sf_failover_probe.sv) on the mirror test: the RTL as it stands must pass with
# failover reads taken while another waits in their table, and a copy whose payload flops load the head from before
# the take must be reported
set -uo pipefail
cd "$(dirname "$0")/.."

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
work=$(mktemp -d /tmp/failover_payload_bad.XXXXXX)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "failover_payload_bad: FAIL, $1"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
[ -f "$kit/fakeram_256x64.v" ] || fail "the kit's SRAM model $kit/fakeram_256x64.v is missing"

# kit models
# the kit's SRAM model ORs the write data into the old word, so the copy writes the word as the macro does
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  -e '/^ *specify/,/^ *endspecify/d' "$kit/fakeram_256x64.v" > "$work/fakeram_256x64.v"
grep -q "mem\[addr_in\] <= wd_in;" "$work/fakeram_256x64.v" || fail "the kit's SRAM model has changed"
cat > "$work/cells.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF

# broken copy: the payload flops load the old head after a take
mkdir "$work/good" "$work/bad"
cp rtl/*.sv "$work/good/"
cp rtl/*.sv "$work/bad/"
sed -i "s/fifo\[fifo_head + 3'(failover_take)\]/fifo[fifo_head]/" "$work/bad/sf_xbar_wot.sv"
cmp -s "$work/good/sf_xbar_wot.sv" "$work/bad/sf_xbar_wot.sv" && fail "the patch no longer applies to rtl/sf_xbar_wot.sv"

# both copies are built at once with two threads each, and compiled without optimization, since the run is short
build() {
  local rtl=$1
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DSF_WHITE_BOX -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$rtl/obj" --top-module barcoo_sf_tb -o bench -I"$rtl" \
    "$work/cells.sv" "$work/fakeram_256x64.v" "$rtl/sf_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/sf_pkg\.sv$') \
    model/sf_model.sv tb/sf_scoreboard.sv tb/sf_write_probe.sv tb/sf_command_probe.sv tb/sf_failover_probe.sv \
    tb/barcoo_sf_tb.sv > "$rtl/build.log" 2>&1
}
build "$work/good" &
good_build=$!
build "$work/bad" &
bad_build=$!
wait $good_build
good_status=$?
wait $bad_build
bad_status=$?
for copy in good bad; do
  status=$good_status
  [ $copy = bad ] && status=$bad_status
  if [ "$status" -ne 0 ] || [ ! -x "$work/$copy/obj/bench" ]; then
    tail -20 "$work/$copy/build.log"
    fail "the bench can't be built on the $copy copy"
  fi
done

"$work/good/obj/bench" +test=mirror +period_ns=0.889 > "$work/good.log" 2>&1
"$work/bad/obj/bench" +test=mirror +period_ns=0.889 > "$work/bad.log" 2>&1
grep "failover queue\|^ERROR\|BENCH" "$work/good.log" | sed 's/^/  good: /'
grep "failover queue\|^ERROR\|BENCH" "$work/bad.log" | head -4 | sed 's/^/  bad: /'

misses=0
takes=$(sed -n 's/^failover queue: [0-9]* failovers, \([0-9]*\) taken while another waited.*/\1/p' "$work/good.log")
if [ "$(grep -v '^- ' "$work/good.log" | tail -1)" != "BENCH PASS" ]; then
  echo "failover_payload_bad: MISS the RTL as it stands does not pass the mirror test"
  misses=$((misses + 1))
elif [ -z "$takes" ] || [ "$takes" -eq 0 ]; then
  echo "failover_payload_bad: MISS the mirror test takes no failover read while another waits"
  misses=$((misses + 1))
fi
if ! grep -q "^ERROR cycle [0-9]*: failover read of table [0-3] entry [0-7] ([0-9]* waiting) carries" "$work/bad.log"; then
  echo "failover_payload_bad: MISS the broken copy's stale payload is not reported"
  misses=$((misses + 1))
elif ! grep -q "^BENCH FAIL" "$work/bad.log"; then
  echo "failover_payload_bad: MISS the broken copy does not fail the bench"
  misses=$((misses + 1))
fi

if [ $misses -gt 0 ]; then
  fail "$misses case(s) missed"
fi
echo "failover_payload_bad: PASS, $takes reads taken behind another pass, and the broken copy's stale payload is reported"
