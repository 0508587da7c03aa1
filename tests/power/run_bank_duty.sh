#!/bin/sh
# Load duty of every register bank of release 2.0 on the sign-off workload
#
# Builds the sign-off testbench as tests/common/bench_build.sh does, with tests/power/bank_duty_bind.sv
# binding a bank_counter into each RTL module, runs +test=workload exactly as sign-off runs it, and
# turns the counters' lines into OUT/bank_duty.txt. Duty is the share of the bank's clock edges over
# the whole run at which its enable is high and its reset released. Banks loaded on every edge are
# given as 100%, and a star marks the gating candidates. The changed column is the share of edges at
# which the bank's value changed.
#
# Usage: tests/power/run_bank_duty.sh [OUT]   (OUT defaults to build/power/bank_duty, THREADS to 4)
set -e
cd "$(dirname "$0")/../.."
out=${1:-build/power/bank_duty}
threads=${THREADS:-4}
mkdir -p "$out"
out=$(cd "$out" && pwd)

. tests/common/bench_build.sh

# The binds name release 2.0's registers, so its RTL is taken from its commit
rm -rf "$out/obj" "$out/rtl"
mkdir -p "$out/rtl"
git archive eaf1c7c rtl | tar -x -C "$out/rtl"
start=$(date +%s)
bench_build_copy "$out" "$threads" "$out/rtl/rtl" tests/power/bank_counter.sv tests/power/bank_duty_bind.sv ||
  { echo "FAIL: build, see $out/build.log"; exit 1; }
echo "build $(($(date +%s) - start)) s"

./"${out#$(pwd)/}"/obj/bench +verilator+seed+1 +test=workload "+period_ns=$bench_period" > "$out/run.log" 2>&1 ||
  { echo "FAIL: run, see $out/run.log"; exit 1; }
grep -q '^BENCH PASS$' "$out/run.log" || { echo "FAIL: workload did not pass, see $out/run.log"; exit 1; }

# Table, instance path with dut. removed; a star marks a bank of 8 or more flops loaded in at most half
# of its cycles
{
  echo "# Made by tests/power/run_bank_duty.sh from the sign-off workload (+test=workload)"
  printf '%-11s %5s %-10s %7s %8s  %s\n' unit flops clock duty% changed% 'bank: registers (enable)'
  grep '^BANK	' "$out/run.log" |
    awk -F'\t' '{
      path = $2
      sub(/^judith_bsf_tb\.dut\./, "", path)
      sub(/\.u_bank_[a-z0-9_]*$/, "", path)
      cycles = $6; loads = $7; changes = $8
      duty = ($9 == "every cycle") ? 100 : 100 * loads / cycles
      changed = (cycles > 1) ? 100 * changes / (cycles - 1) : 0
      mark = ($4 >= 8 && duty <= 50) ? "*" : " "
      printf "%-11s %5d %-10s %7.2f %8.2f %s%s (%s)\n", path, $4, $5, duty, changed, mark, $3, $9
    }'
  echo "# cycles of each clock over the run"
  grep '^BANK	' "$out/run.log" | awk -F'\t' '!seen[$5]++ { printf "# %-10s %d\n", $5, $6 }'
} > "$out/bank_duty.txt"
grep '^BANK	' "$out/run.log" > "$out/bank_counts.txt"
cat "$out/bank_duty.txt"
