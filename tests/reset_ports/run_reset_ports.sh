#!/bin/sh
# Directed simulation of every judith_bsf port under rst_n, in Icarus (tests/reset_ports)
#
# Builds tests/reset_ports/judith_bsf_reset_ports_tb.sv with the design's files, the kit's SRAM model
# and the functional kit cells of tests/skew_depth, and runs it once. With --bad, the same bench runs on
# copies of the RTL with one planted fault each, and every one of them must fail on its own port.
#
# Usage: tests/reset_ports/run_reset_ports.sh [--bad] [--record FILE] [OUT]
#   OUT defaults to build/reset_ports. The clean run is in OUT/clean, each fault in OUT/bad_NAME.
#   FAULTS (default "bm_ready lnk_valid phase_sync") selects the faults of --bad. --record runs the
#   clean bench and every fault and writes the result table to FILE. Exit status 0 only if the clean run
#   passes, or with --bad only if every fault is found.
set -e
cd "$(dirname "$0")/../.."
mode=clean
record=
while [ $# -gt 0 ]; do
  case $1 in
    --bad) mode=bad; shift ;;
    --record) mode=record; record=$2; shift 2 ;;
    *) break ;;
  esac
done
out=${1:-build/reset_ports}
faults=${FAULTS:-bm_ready lnk_valid phase_sync}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

. tests/common/bench_build.sh

# simulate DIR RTL_DIR: builds and runs the bench on the design's files in RTL_DIR
simulate() {
  local sim_dir=$1 sim_rtl=$2 files= file
  rm -rf "$sim_dir"
  mkdir -p "$sim_dir"
  for file in $bench_rtl_files; do
    [ -f "$sim_rtl/$(basename "$file")" ] || { echo "FAIL: no $(basename "$file") in $sim_rtl" > "$sim_dir/sim.log"; return 1; }
    files="$files $sim_rtl/$(basename "$file")"
  done
  iverilog -g2012 -DFUNCTIONAL -I tests/common -o "$sim_dir/bench.vvp" -s judith_bsf_reset_ports_tb $files \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/skew_depth/kit_cells.sv tests/reset_ports/judith_bsf_reset_ports_tb.sv > "$sim_dir/compile.log" 2>&1 ||
    { cat "$sim_dir/compile.log" > "$sim_dir/sim.log"; return 1; }
  timeout 120 vvp -n "$sim_dir/bench.vvp" "+period_ns=$bench_period" > "$sim_dir/sim.log" 2>&1 || true
  grep -q '^RESET PORTS PASS$' "$sim_dir/sim.log"
}

# plant NAME DIR: a copy of rtl/ in DIR/rtl with fault NAME
plant() {
  mkdir -p "$2/rtl"
  cp rtl/*.sv "$2/rtl/"
  python3 - "$1" "$2/rtl" <<'EOF'
import sys
name, rtl = sys.argv[1], sys.argv[2]

# Each fault moves one register out of its reset, or takes one reset from the pin. Every text to
# change must occur exactly once.
ready = "bm_ready <= stripe_open & ~second_valid_next & ~stripe_complete;\n"
faults = {
    "bm_ready": ("bsf_bitmap_in.sv", [
        ("      bm_ready <= 1'b0;\n", ""),
        ("      " + ready, ""),
        ("  // Entries\n", "  always_ff @(posedge clk_h) begin\n    " + ready + "  end\n\n  // Entries\n")]),
    "lnk_valid": ("bsf_link_packer.sv", [
        ("      lnk_valid <= 1'b0;\n", ""),
        ("      lnk_valid <= word_valid;\n", ""),
        ("endmodule\n", "  always_ff @(posedge clk_f) begin\n    lnk_valid <= word_valid;\n  end\n\nendmodule\n")]),
    "phase_sync": ("bsf_clock_gen.sv", [
        ("  always_ff @(posedge clk_f_tree or negedge clk_f_reset_n) begin\n    if (!clk_f_reset_n) begin\n      phase_sync_sampled <= 1'b0;",
         "  always_ff @(posedge clk_f_tree or negedge rst_n) begin\n    if (!rst_n) begin\n      phase_sync_sampled <= 1'b0;")]),
}
file, changes = faults[name]
path = f"{rtl}/{file}"
text = open(path).read()
for old, new in changes:
    if text.count(old) != 1:
        sys.exit(f"FAIL: {name}: a text to change is not in {file} exactly once")
    text = text.replace(old, new)
open(path, "w").write(text)
EOF
}

# The port on which each fault must be found
fault_port() {
  case $1 in
    bm_ready) echo bitmap ;;
    lnk_valid) echo link ;;
    phase_sync) echo phase_sync ;;
  esac
}

fault_text() {
  case $1 in
    bm_ready) echo "bm_ready register without its clk_h reset" ;;
    lnk_valid) echo "lnk_valid register without its clk_f reset" ;;
    phase_sync) echo "phase_sync capture reset from the rst_n pin, bypassing the clk_f synchronizer" ;;
  esac
}

run_clean() {
  start=$(date +%s)
  status=0
  simulate "$out/clean" rtl || status=1
  seconds=$(($(date +%s) - start))
  grep '^ERROR' "$out/clean/sim.log" | head -n 10 || true
  grep '^RESET [0-9]\|^drives \|^traffic: \|^ROW \|^errors by reset' "$out/clean/sim.log" || true
  if [ $status = 0 ]; then
    echo "RESET PORTS PASS ($seconds s, log $out/clean/sim.log)"
  else
    echo "RESET PORTS FAIL ($seconds s, log $out/clean/sim.log)"
  fi
  return $status
}

run_bad() {
  status=0
  for fault in $faults; do
    dir=$out/bad_$fault
    rm -rf "$dir"
    plant "$fault" "$dir" || { echo "FAIL: fault $fault not planted"; status=1; continue; }
    start=$(date +%s)
    if simulate "$dir/run" "$dir/rtl"; then
      echo "FAULT NOT FOUND $fault ($(fault_text "$fault")): the bench passed"
      status=1
      continue
    fi
    seconds=$(($(date +%s) - start))
    port=$(fault_port "$fault")
    first=$(grep -m 1 "^ERROR.*: $port: " "$dir/run/sim.log" || true)
    if [ -z "$first" ]; then
      echo "FAULT NOT FOUND $fault: the bench failed, but not on the $port port"
      grep -m 3 '^ERROR\|^FAIL' "$dir/run/sim.log" || true
      status=1
      continue
    fi
    echo "FAULT FOUND $fault ($(fault_text "$fault")), $seconds s: $(grep -c '^ERROR' "$dir/run/sim.log") error lines shown"
    echo "  $first"
    grep '^errors by reset\|^RESET PORTS FAIL' "$dir/run/sim.log" | sed 's/^/  /'
  done
  return $status
}

case $mode in
  clean) run_clean ;;
  bad) run_bad ;;
  record)
    clean_status=0
    bad_status=0
    run_clean > "$out/clean.txt" || clean_status=1
    run_bad > "$out/bad.txt" || bad_status=1
    cat "$out/clean.txt" "$out/bad.txt"
    python3 tests/reset_ports/reset_ports_table.py "$out/clean/sim.log" "$out/bad.txt" "$record" "$clean_status" \
      "$(git rev-parse --short HEAD)$(git diff --quiet HEAD -- rtl || echo ' with local changes')"
    [ $clean_status = 0 ] && [ $bad_status = 0 ]
    ;;
esac
