#!/bin/sh
# A stripe enabled again without a reset, against the reference model, in Icarus (tests/stripe_restart)
#
# Writes the model's cases into OUT/cases with tests/stripe_restart/gen_stripe_restart.py, builds
# tests/stripe_restart/judith_bsf_stripe_restart_tb.sv with the design's files, the kit's SRAM model and
# the functional kit cells of tests/skew_depth, and runs it once. With --bad, the bench runs on a copy of
# the RTL in OUT/rtl whose stripe buffer keeps row_written through IDLE (the clear in the IDLE branch
# replaced by an empty statement), and must fail.
#
# Usage: tests/stripe_restart/run_stripe_restart.sh [--bad] [OUT]
#   OUT defaults to build/stripe_restart, or build/stripe_restart_bad with --bad. The log is OUT/sim.log.
#   Exit status 0 if the bench passes; 1 if it ran to its verdict and failed with the stripe on the block
#   fresh from reset passing; 2 otherwise, a run that could not be made or judged (cases, bad copy,
#   build, crash, time-out, no verdict, or the fresh stripe failing).
cd "$(dirname "$0")/../.."
bad=0
if [ "$1" = --bad ]; then
  bad=1
  shift
fi
if [ $bad = 1 ]; then
  out=${1:-build/stripe_restart_bad}
else
  out=${1:-build/stripe_restart}
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$out/cases" "$out/rtl" "$out/bench.vvp"
mkdir -p "$out"

. tests/common/bench_build.sh

cannot_run() {
  echo "STRIPE RESTART FAIL: $1"
  exit 2
}

start=$(date +%s)
python3 tests/stripe_restart/gen_stripe_restart.py "$out/cases" > "$out/cases.log" 2>&1 ||
  { cat "$out/cases.log"; cannot_run "model cases, see $out/cases.log"; }

# Bad copy: exactly one line of the stripe buffer changes
rtl=rtl
if [ $bad = 1 ]; then
  rtl=$out/rtl
  mkdir -p "$rtl"
  cp $bench_rtl_files "$rtl/" || cannot_run "no copy of the RTL"
  sed '/^        rows_written <= 24.d0;$/{n;s/^\(        \)row_written <= 1.b0;$/\1;/;}' rtl/bsf_stripe_buffer.sv \
    > "$rtl/bsf_stripe_buffer.sv"
  diff rtl/bsf_stripe_buffer.sv "$rtl/bsf_stripe_buffer.sv" > "$out/bad.diff"
  removed=$(grep -c '^<' "$out/bad.diff")
  added=$(grep -c '^>' "$out/bad.diff")
  if [ "$removed" != 1 ] || [ "$added" != 1 ] || ! grep -qx '>         ;' "$out/bad.diff"; then
    cat "$out/bad.diff"
    cannot_run "the bad copy does not change exactly the one line"
  fi
  echo "bad copy: rtl/bsf_stripe_buffer.sv line $(head -n 1 "$out/bad.diff" | cut -dc -f1)," \
    "'row_written <= 1'b0;' in the IDLE branch replaced by ';'"
fi

files=
for file in $bench_rtl_files; do
  [ -f "$rtl/$(basename "$file")" ] || cannot_run "no $(basename "$file") in $rtl"
  files="$files $rtl/$(basename "$file")"
done
iverilog -g2012 -DFUNCTIONAL -I tests/common -o "$out/bench.vvp" -s judith_bsf_stripe_restart_tb $files \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/skew_depth/kit_cells.sv tests/stripe_restart/judith_bsf_stripe_restart_tb.sv > "$out/compile.log" 2>&1 ||
  { tail -n 20 "$out/compile.log"; cannot_run "build, see $out/compile.log"; }
built=$(date +%s)

timeout 300 vvp -n "$out/bench.vvp" "+period_ns=$bench_period" "+cases=$out/cases" > "$out/sim.log" 2>&1
sim_status=$?
grep '^ERROR' "$out/sim.log" | grep -v ': \(STATUS\|UNDERRUNS\|FRAMES\)' | head -n 8
grep '^ERROR.*: \(STATUS\|UNDERRUNS\|FRAMES\)' "$out/sim.log" | head -n 4
grep '^stripe restart: \|: [0-9]* of [0-9]* link\|: [0-9]* rows taken\|: bm_ready fell\|^PASS \|^FAIL ' "$out/sim.log"
echo "cases and build $((built - start)) s, run $(($(date +%s) - built)) s, log $out/sim.log"

if [ $sim_status = 0 ] && grep -qx 'STRIPE RESTART PASS' "$out/sim.log" && ! grep -q '^ERROR' "$out/sim.log"; then
  echo "STRIPE RESTART PASS"
  exit 0
fi
if [ $sim_status = 0 ] && grep -q '^STRIPE RESTART FAIL' "$out/sim.log" && grep -q '^PASS control: ' "$out/sim.log"; then
  grep '^STRIPE RESTART FAIL' "$out/sim.log"
  exit 1
fi
grep '^STRIPE RESTART FAIL' "$out/sim.log"
cannot_run "no verdict, or the stripe fresh from reset failed (vvp status $sim_status), see $out/sim.log"
