#!/bin/sh
# Core reset with the clear of the pclk-side status and count synchronizers taken late, in Verilator
#
# Builds tests/core_reset_skew/tb_core_reset_skew.sv with the design's files, the kit's SRAM model and
# the functional kit cells of tests/skew_depth, as tests/common/bench_build.sh does, and runs it once.
# Icarus cannot run this bench: it merges a module's input port with the net outside, so a force on a
# flop's RESET_B pin would drive the synchronizer's reset net itself.
#
# Usage: tests/core_reset_skew/run_core_reset_skew.sh [OUT]
#   OUT defaults to build/core_reset_skew. SKEW_NS (default 0.3) is how late the synchronizers clear,
#   in ns; at 0 they clear with the rest of the pclk side, as in a zero-delay simulation. THREADS
#   (default 4) sets the C++ build jobs. The log is OUT/sim.log. Exit status 0 only if every check
#   passes.
set -e
cd "$(dirname "$0")/../.."
out=${1:-build/core_reset_skew}
skew_ns=${SKEW_NS:-0.3}
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

. tests/common/bench_build.sh

start=$(date +%s)
rm -rf "$out/obj"
verilator --cc --main --exe --timing --timescale "$bench_timescale" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
  --x-initial unique --x-assign unique --Mdir "$out/obj" --top-module tb_core_reset_skew -o bench \
  -Itests/common -Irtl \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/skew_depth/kit_cells.sv $bench_rtl_files tests/core_reset_skew/tb_core_reset_skew.sv \
  > "$out/build.log" 2>&1 &&
  make -C "$out/obj" -f Vtb_core_reset_skew.mk -j "$threads" >> "$out/build.log" 2>&1 ||
  { tail -n 20 "$out/build.log"; echo "CORE RESET SKEW FAIL: build, see $out/build.log"; exit 1; }
built=$(date +%s)

timeout 120 "$out/obj/bench" +verilator+seed+1 "+period_ns=$bench_period" "+skew_ns=$skew_ns" \
  > "$out/sim.log" 2>&1 || true
grep '^core reset skew:\|^ERROR\|^PASS\|^FAIL\|^  first: ' "$out/sim.log" || true
echo "build $((built - start)) s, run $(($(date +%s) - built)) s, log $out/sim.log"
if grep -q '^CORE RESET SKEW PASS$' "$out/sim.log" && ! grep -q '%Error\|Assertion failed' "$out/sim.log"; then
  echo "CORE RESET SKEW PASS"
else
  echo "CORE RESET SKEW FAIL"
  exit 1
fi
