#!/bin/sh
# Top-level testbench runs on a judith_bsf netlist in Verilator, presetn_traffic by default
#
# The netlist runs without delays, on the kit's cell models with their timing removed
# (tests/xcheck/kit_models.sh), except its sequential cells, which tests/presetn/netlist_cells.sv
# models. The 0.1 ns flop outputs of scripts/scan_shift_sim.sh would serve as well, but the bench
# checks that every output changes on its clock's rising edge itself. The SRAMs run on the kit's
# model, and the bench holds the scan ports inactive (scan_mode, scan_en and scan_in at 0).
#
# Usage: tests/presetn/run_presetn_netlist.sh NETLIST [OUT]
#   OUT defaults to build/presetn_netlist. TESTS (default presetn_traffic) lists the bench runs, and
#   THREADS (default 4) sets the build jobs. Each run's log is OUT/run.TEST.log. Exit status 0 only
#   if every run ends with BENCH PASS.
set -e
if [ $# -lt 1 ]; then
  echo "usage: $0 NETLIST [OUT]"
  exit 2
fi
if [ ! -f "$1" ]; then
  echo "BENCH FAIL: netlist $1 not found"
  exit 1
fi
netlist=$(realpath "$1")
if [ -n "$2" ]; then
  mkdir -p "$2"
  out=$(realpath "$2")
fi
cd "$(dirname "$0")/../.."
out=${out:-build/presetn_netlist}
mkdir -p "$out"
tests=${TESTS:-presetn_traffic}
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

. tests/common/bench_build.sh

# Cell models: the kit's, less the cells that netlist_cells.sv models. A sequential cell of the
# netlist without a model of its own stops the run.
tests/xcheck/kit_models.sh "$out/kit"
modelled=$(awk '$1 == "module" { print $2 }' tests/presetn/netlist_cells.sv | tr '\n' ' ')
awk -v modelled=" $modelled" '
  $1 == "module" { name = $2; sub(/\(.*/, "", name); skip = index(modelled, " " name " ") > 0 }
  !skip { print }
  $1 == "endmodule" { skip = 0 }' "$out/kit/sg13g2_cells.v" > "$out/kit/sg13g2_cells_combinational.v"
sequential=$(awk '
  $1 == "module" { name = $2; sub(/\(.*/, "", name) }
  /^[ \t]*ihp_(dff|latch)/ { print name }' "$out/kit/sg13g2_cells_combinational.v" | sort -u)
used=$(awk '$1 ~ /^sg13g2_/ { print $1 }' "$netlist" | sort -u)
unmodelled=$(printf '%s\n' $used | grep -Fx "$(printf '%s\n' $sequential)" || true)
if [ -n "$unmodelled" ]; then
  echo "BENCH FAIL: sequential cells without a model in tests/presetn/netlist_cells.sv:" $unmodelled
  exit 1
fi

# Build as tests/common/bench_build.sh does, with the netlist in place of the RTL
start=$(date +%s)
rm -rf "$out/obj"
verilator --cc --main --exe --timing --timescale "$bench_timescale" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
  --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
  --Mdir "$out/obj" --top-module "$bench_top" -o bench -Itb \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$out/kit/sg13g2_udp.v" tests/presetn/netlist_cells.sv "$out/kit/sg13g2_cells_combinational.v" "$netlist" \
  $(bench_design '" ".join(d["bench"]["files"])') > "$out/build.log" 2>&1 &&
make -C "$out/obj" -f "V$bench_top.mk" -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
  >> "$out/build.log" 2>&1 || { grep "%Error" "$out/build.log" | head -n 20; echo "BENCH FAIL: build, see $out/build.log"; exit 1; }
echo "build: $(($(date +%s) - start)) s"

# Runs
status=0
for test in $tests; do
  start=$(date +%s)
  log=$out/run.$test.log
  "$out/obj/bench" +test="$test" +period_ns="$bench_period" > "$log" 2>&1 || true
  grep "^ERROR" "$log" | head -n 20 || true
  grep "^$test: \|Verilator: \$finish" "$log" || true
  last=$(grep -v "^- " "$log" | tail -n 1)
  echo "$test: $last ($(($(date +%s) - start)) s)"
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    status=1
  fi
done
exit $status
