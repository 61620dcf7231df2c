#!/usr/bin/env bash
# usage: scripts/scan_shift.sh LEVEL DATABASE [PARTITION_DATABASE...]
# a database is an .odb or a netlist (.v); the top needs its partitions' databases too
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 LEVEL DATABASE [PARTITION_DATABASE...]" >&2
  exit 2
fi
level=$1
shift

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
library=$flow_home/platforms/asap7/lib/NLDM
work=${SCAN_SHIFT_DIR:-$root/build/scan/$level}
simulator=${SCAN_SHIFT_SIMULATOR:-verilator}
threads=${SCAN_SHIFT_THREADS:-2}
start=$(date +%s)

mkdir -p "$work"
rm -rf "$work/obj" "$work"/netlist_*.v "$work"/shift_netlist_*.v "$work"/*.svh "$work"/chains.tsv "$work"/unchained.txt "$work"/simulation.log

# netlists without fill, tap and decap cells
netlists=()
index=0
for database in "$@"; do
  netlist=$work/netlist_$index.v
  case $database in
    *.odb)
      SCAN_SHIFT_ODB=$database SCAN_SHIFT_NETLIST=$netlist \
        openroad -no_init -no_splash -exit "$root/scripts/scan_shift_netlist.tcl" > "$work/netlist_$index.log" 2>&1 || {
        cat "$work/netlist_$index.log" >&2
        echo "scan shift: FAIL, no netlist from $database" >&2
        exit 1
      }
      grep "^scan netlist" "$work/netlist_$index.log" || true
      ;;
    *.v)
      cp "$database" "$netlist"
      ;;
    *)
      echo "scan shift: FAIL, $database is neither an .odb nor a netlist" >&2
      exit 1
      ;;
  esac
  netlists+=("$netlist")
  index=$((index + 1))
done

# cell models from the typical Liberty of every flavour in use
models=$work/cells.v
script=$work/cells.ys
: > "$script"
for suffix in $(grep -ho '_ASAP7_75t_[A-Z]*\b' "${netlists[@]}" | sort -u | sed 's/_ASAP7_75t_//'); do
  case $suffix in
    R) flavour=RVT ;;
    L) flavour=LVT ;;
    SL) flavour=SLVT ;;
    *) echo "scan shift: FAIL, unknown cell flavour _$suffix" >&2; exit 1 ;;
  esac
  for lib in "$library"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${flavour}_TT_nldm_2*.lib*; do
    echo "read_liberty -ignore_miss_func $lib" >> "$script"
  done
done
echo "write_verilog -noattr $models" >> "$script"
yosys -q -l "$work/cells.log" "$script" > /dev/null || {
  echo "scan shift: FAIL, no cell models from Liberty, see $work/cells.log" >&2
  exit 1
}

# read_liberty leaves the clock gates out: latch on the low phase, test enable ORed in
for gate in $(grep -ho '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "${netlists[@]}" | sort -u); do
  cat >> "$models" <<EOF
module $gate(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
done

# the sram is on no chain, and its chip enable is held off in shift
cat >> "$models" <<EOF
module fakeram_256x64(clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk;
  input ce_in;
  input we_in;
  input [7:0] addr_in;
  input [63:0] wd_in;
  output [63:0] rd_out;
  assign rd_out = 64'd0;
endmodule
EOF

# chains as stitched in the netlist
traced=ok
tclsh "$root/scripts/scan_shift_trace.tcl" "$level" "$work" "$models" "${netlists[@]}" || traced=fail
if [ ! -s "$work/scan_shift_dut.svh" ]; then
  echo "scan shift: FAIL, the chains of $level could not be traced" >&2
  exit 1
fi

# shift simulation, of the shift cone unless SCAN_SHIFT_CONE=0
log=$work/simulation.log
simulated_netlists=()
for netlist in "${netlists[@]}"; do
  if [ "${SCAN_SHIFT_CONE:-1}" = 0 ]; then
    simulated_netlists+=("$netlist")
  else
    simulated_netlists+=("$work/shift_$(basename "$netlist")")
  fi
done
case $simulator in
  verilator)
    # partitions are built once as hierarchical blocks, and the C++ is compiled without optimization,
    # because compile time dominates a shift of a few thousand cycles
    config=$work/partitions.vlt
    echo '`verilator_config' > "$config"
    hierarchical=()
    for netlist in "${simulated_netlists[@]:1}"; do
      for module in $(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$netlist"); do
        echo "hier_block -module \"$module\"" >> "$config"
        hierarchical=(--hierarchical)
      done
    done
    verilator --binary --timing "${hierarchical[@]}" -j "$threads" --top-module scan_shift_tb --Mdir "$work/obj" \
      --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -I"$work" \
      "$config" "$root/scripts/scan_shift_tb.sv" "$models" "${simulated_netlists[@]}" > "$work/compile.log" 2>&1 || {
      tail -20 "$work/compile.log" >&2
      echo "scan shift: FAIL, verilator could not build the testbench" >&2
      exit 1
    }
    "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$log" 2>&1 || true
    ;;
  icarus)
    iverilog -g2012 -s scan_shift_tb -I"$work" -o "$work/scan_shift.vvp" \
      "$root/scripts/scan_shift_tb.sv" "$models" "${simulated_netlists[@]}" > "$work/compile.log" 2>&1 || {
      tail -20 "$work/compile.log" >&2
      echo "scan shift: FAIL, iverilog could not build the testbench" >&2
      exit 1
    }
    vvp -n "$work/scan_shift.vvp" > "$log" 2>&1 || true
    ;;
  *)
    echo "scan shift: FAIL, unknown simulator $simulator" >&2
    exit 1
    ;;
esac

# per chain: traced flops and inversions against the shifted stream
simulated=ok
grep -q "^scan shift: [0-9]* chains, .* PASS$" "$log" || simulated=fail
printf '%-6s %-12s %-13s %7s %10s %11s %9s %9s %10s %8s  %s\n' \
  chain scan_in scan_out flops repeaters inversions measured polarity mismatches unknown result
tail -n +2 "$work/chains.tsv" | while IFS=$'\t' read -r chain scan_in scan_out flops inversions repeaters status; do
  line=$(grep "^scan shift: chain $chain " "$log" || true)
  read -r _ _ _ _ _ _ _ _ measured polarity _ mismatches _ unknown result \
    <<< "${line:-x x x x x x x x - - x - x - FAIL}"
  [ "$status" = ok ] || result="FAIL ($status)"
  # two-state simulation has no unknown value to count
  [ "$simulator" = verilator ] && unknown=-
  printf '%-6s %-12s %-13s %7s %10s %11s %9s %9s %10s %8s  %s\n' "$chain" "$scan_in" "$scan_out" "$flops" \
    "$repeaters" "$inversions" "$measured" "$polarity" "$mismatches" "$unknown" "$result"
done
grep "^scan shift: [0-9]* chains" "$log" || true

elapsed=$(( $(date +%s) - start ))
if [ "$traced" = ok ] && [ "$simulated" = ok ]; then
  echo "scan shift: $level PASS in ${elapsed} s ($simulator)"
  exit 0
fi
[ -s "$work/unchained.txt" ] && echo "scan shift: $(wc -l < "$work/unchained.txt") flops or partition chains on no chain, listed in $work/unchained.txt"
echo "scan shift: $level FAIL in ${elapsed} s ($simulator)"
exit 1
