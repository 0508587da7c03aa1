#!/bin/sh
# Clock gates against their banks' load conditions, on the sign-off testbench
#
# Builds the sign-off testbench as tests/common/bench_build.sh does, with tests/gates/gate_edges_bind.sv
# binding a counter to the gates of every gated bank, and runs the workload, registers, core_reset and
# apb_reset runs. A gated edge while the bank's load condition is low fails, and so does a bank whose
# gates pass no edge in any run. With --bad, the last gate of the header fields is built always open,
# as the surviving mutant of its enable has it, and the check must fail while the bench passes.
#
# Usage: tests/gates/run_gate_edges.sh [--bad] [OUT]   (OUT defaults to build/gates, THREADS to 4)
set -e
cd "$(dirname "$0")/../.."
bad=0
if [ "$1" = --bad ]; then
  bad=1
  shift
fi
out=${1:-build/gates}
threads=${THREADS:-4}
mkdir -p "$out"
out=$(cd "$out" && pwd)

. tests/common/bench_build.sh

rm -rf "$out/obj" "$out/rtl"
mkdir -p "$out/rtl"
cp $bench_rtl_files "$out/rtl/"
if [ "$bad" -eq 1 ]; then
  sed -i 's/\.enable     (slot_overhead || !clk_h_reset_n),/.enable     (slot_overhead || !clk_h_reset_n || i == 4),/' \
    "$out/rtl/bsf_stripe_buffer.sv"
  grep -q "slot_overhead || !clk_h_reset_n || i == 4" "$out/rtl/bsf_stripe_buffer.sv" ||
    { echo "GATES FAIL: the bad input was not made"; exit 1; }
fi
bench_build_copy "$out" "$threads" "$out/rtl" tests/gates/gate_edges.sv tests/gates/gate_edges_bind.sv ||
  { echo "GATES FAIL: build, see $out/build.log"; exit 1; }

: > "$out/gates.txt"
for run in workload registers core_reset apb_reset; do
  ./"${out#$(pwd)/}"/obj/bench +verilator+seed+1 "+test=$run" "+period_ns=$bench_period" > "$out/run.$run.log" 2>&1 ||
    { echo "GATES FAIL: run $run, see $out/run.$run.log"; exit 1; }
  grep -q '^BENCH PASS$' "$out/run.$run.log" || { echo "GATES FAIL: bench run $run failed, see $out/run.$run.log"; exit 1; }
  grep '^GATES	' "$out/run.$run.log" >> "$out/gates.txt"
  grep '^GATE EDGE' "$out/run.$run.log" | head -3 || true
done

awk -F'\t' '
  { edges[$2] += $4; wrong[$2] += $5; gates[$2] = $3 }
  END {
    status = 0
    for (bank in edges) {
      verdict = "ok"
      if (wrong[bank] > 0) { verdict = "FAIL, edges with the load condition low"; status = 1 }
      else if (edges[bank] == 0) { verdict = "FAIL, no edge in any run"; status = 1 }
      printf "%-26s %2d gates %8d edges %6d wrong  %s\n", bank, gates[bank], edges[bank], wrong[bank], verdict
    }
    if (length(edges) == 0) { print "no gate counts"; status = 1 }
    print (status ? "GATES FAIL" : "GATES PASS")
    exit status
  }' "$out/gates.txt" | sort | tee "$out/gates_summary.txt"
grep -q '^GATES PASS' "$out/gates_summary.txt"
