#!/bin/sh
# Runs each of the project's own checks on a bad input made here, and fails unless every one of them fails
#
#   tests/negative/run_negative.sh OUT PLACED_ODB CLOCKED_ODB NETLIST [SLOW_SPEF]
set -u
cd "$(dirname "$0")/../.."
out=$1
placed=$2
clocked=$3
netlist=$4
spef=${5:-}
xcheck_reset=${NEGATIVE_XCHECK_RESET:-bsf_apb_regs.sv:apb_pready}
phase_reset=${NEGATIVE_PHASE_RESET:-replica_run}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Result of one check
finish() {
  dir=$1
  status=$2
  expected=$3
  {
    if [ "$status" -eq 0 ]; then
      echo "DID NOT FAIL"
    elif grep -Eq "$expected" "$dir/check.log"; then
      echo "FAILS"
    else
      echo "FAILED, NOT ON THE BAD INPUT"
    fi
    cat "$dir/bad_input.txt"
    if [ "$status" -eq 0 ]; then
      grep -E 'PASS|passed' "$dir/check.log" | tail -n 1
    elif grep -Eq "$expected" "$dir/check.log"; then
      grep -E "$expected" "$dir/check.log" | head -n 3
    else
      tail -n 3 "$dir/check.log"
    fi
  } > "$dir/result.txt"
}

# Bad input not made
unmade() {
  dir=$1
  {
    echo "COULD NOT RUN"
    cat "$dir/bad_input.txt"
    tail -n 3 "$dir/generate.log"
  } > "$dir/result.txt"
}

# Copy of the sources with exactly one line changed
# The check's runner is copied with them and runs unchanged in the copy,
# because it reads rtl/ and design.json beside itself.
rtl_copy() {
  dir=$1
  file=$2
  script=$3
  shift 3
  mkdir -p "$dir/tree"
  tar -c design.json rtl "$@" | tar -x -C "$dir/tree"
  sed -i "$script" "$dir/tree/rtl/$file"
  diff "rtl/$file" "$dir/tree/rtl/$file" > "$dir/generate.log"
  [ "$(grep -c '^<' "$dir/generate.log")" -eq 1 ]
}

# Four-state simulation
xcheck() {
  dir=$out/xcheck
  rm -rf "$dir"
  mkdir -p "$dir"
  file=${xcheck_reset%%:*}
  register=${xcheck_reset##*:}
  echo "RTL copy $dir/tree/rtl/$file without the reset of $register" > "$dir/bad_input.txt"
  if ! rtl_copy "$dir" "$file" "0,/^ *$register <= [^;]*'[^;]*;$/{//d}" tests/xcheck; then
    unmade "$dir"
    return
  fi
  "$dir/tree/tests/xcheck/run_xcheck.sh" "$dir/run" > "$dir/check.log" 2>&1
  finish "$dir" $? "^ERROR .* unknown|^XCHECK FAIL"
}

# Clock alignment of the RTL
clock_alignment() {
  dir=$out/clock_alignment
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "RTL copy $dir/tree/rtl/bsf_clock_gen.sv with $phase_reset reset to 1" > "$dir/bad_input.txt"
  if ! rtl_copy "$dir" bsf_clock_gen.sv "s/^\( *$phase_reset <= \)1'b0;/\11'b1;/" tests/clock_alignment \
      tests/xcheck/kit_models.sh; then
    unmade "$dir"
    return
  fi
  "$dir/tree/tests/clock_alignment/run_clock_alignment.sh" "$dir/run" > "$dir/check.log" 2>&1
  finish "$dir" $? "^ERROR |^ALIGNMENT FAIL"
}

# Floorplan check
floorplan() {
  dir=$out/floorplan
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! NEGATIVE_INPUT=$placed NEGATIVE_OUTPUT=$dir/moved.odb \
      openroad -threads 1 -exit -no_init tests/negative/move_sram.tcl > "$dir/generate.log" 2>&1; then
    echo "copy of $placed with one SRAM moved" > "$dir/bad_input.txt"
    unmade "$dir"
    return
  fi
  echo "$dir/moved.odb, $(sed -n 's/^negative: //p' "$dir/generate.log")" > "$dir/bad_input.txt"
  FLOORPLAN_ODB=$dir/moved.odb openroad -threads 1 -exit -no_init scripts/check_floorplan.tcl > "$dir/check.log" 2>&1
  finish "$dir" $? "^FAIL +(legality|keep-outs) "
}

# Clock skew report at the slow corner
clock_skew() {
  dir=$out/clock_skew
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! NEGATIVE_INPUT=$clocked NEGATIVE_OUTPUT=$dir/delayed.odb \
      openroad -threads 1 -exit -no_init tests/negative/delay_clock_leaf.tcl > "$dir/generate.log" 2>&1; then
    echo "copy of $clocked with a delay cell ahead of a clk_h leaf buffer" > "$dir/bad_input.txt"
    unmade "$dir"
    return
  fi
  echo "$dir/delayed.odb, $(sed -n 's/^negative: //p' "$dir/generate.log")" > "$dir/bad_input.txt"
  CLOCK_REPORT_ODB=$dir/delayed.odb CLOCK_REPORT_CORNER=slow CLOCK_REPORT_SPEF=$spef \
    openroad -threads 1 -exit -no_init scripts/clock_skew_report.tcl > "$dir/check.log" 2>&1
  finish "$dir" $? "^clk_h +[0-9].*FAIL skew"
}

# Scan shift simulation
scan_shift() {
  dir=$out/scan_shift
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! tests/negative/break_scan_chain.sh "$netlist" "$dir/broken.v" > "$dir/generate.log" 2>&1; then
    echo "copy of $netlist with two scan inputs swapped" > "$dir/bad_input.txt"
    unmade "$dir"
    return
  fi
  echo "$dir/broken.v, $(sed -n 's/^negative: //p' "$dir/generate.log")" > "$dir/bad_input.txt"
  scripts/scan_shift_sim.sh "$dir/broken.v" "$dir/run" > "$dir/check.log" 2>&1
  finish "$dir" $? "^SCAN ERROR|^SCAN FAIL"
}

# Two at a time, one thread each
{ floorplan; xcheck; clock_alignment; } &
first=$!
{ clock_skew; scan_shift; } &
second=$!
wait $first $second

failed=0
for check in xcheck clock_alignment floorplan clock_skew scan_shift; do
  result=$out/$check/result.txt
  if [ ! -f "$result" ]; then
    mkdir -p "$out/$check"
    echo "NO RESULT" > "$result"
  fi
  verdict=$(head -n 1 "$result")
  echo
  echo "$check: $verdict"
  echo "  bad input: $(sed -n 2p "$result")"
  sed -n '3,$s/^/  check: /p' "$result"
  [ "$verdict" = FAILS ] || failed=$((failed + 1))
done
echo
if [ "$failed" -ne 0 ]; then
  echo "own-checks-negative: $failed of 5 checks not seen to fail on their bad input"
  exit 1
fi
echo "own-checks-negative: every check failed on its bad input"
