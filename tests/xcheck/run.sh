#!/bin/sh
# usage: tests/xcheck/run.sh [rtl directory]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=$root/build/xcheck
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$work"

# kit models, renamed and fixed at run time
# the kit ships the RVT cell models only, while the RTL instantiates LVT cells
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/asap7_seq_lvt.v"
grep -q "module ICGx1_ASAP7_75t_L" "$work/asap7_seq_lvt.v"

# the kit SRAM model ORs write data into the old word, so a write of zero
# can never clear an unknown. The copy writes the word as the macro does and
# drops the specify block, whose edge path Icarus cannot parse.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  -e '/^ *specify/,/^ *endspecify/d' "$kit/fakeram_256x64.v" > "$work/fakeram_256x64.v"
grep -q "mem\[addr_in\] <= wd_in;" "$work/fakeram_256x64.v"

# compile
sources=$(ls "$rtl"/*.sv | grep -v '/sf_pkg\.sv$')
iverilog -g2012 -s tb_xcheck -o "$work/xcheck.vvp" \
  "$root/tests/xcheck/tb_xcheck.sv" \
  "$rtl/sf_pkg.sv" \
  $sources \
  -l "$work/asap7_seq_lvt.v" \
  -l "$work/fakeram_256x64.v" \
  2> "$work/compile.log" || { cat "$work/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }

# run
status=0
vvp -n "$work/xcheck.vvp" +traffic="$root/tests/cases/xcheck_traffic.hex" > "$work/xcheck.log" 2>&1 || status=$?
cat "$work/xcheck.log"

if grep -q "warning: ce_in=1" "$work/xcheck.log"; then
  echo "XCHECK FAIL: SRAM accessed with an unknown address or write enable"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$work/xcheck.log"; then
  echo "XCHECK FAIL: simulation status $status"
  exit 1
fi
