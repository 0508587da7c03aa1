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

# Copy with a bad input, made by a command that names the change on a line
# "negative: ..."
bad_copy() {
  dir=$1
  copy=$2
  description=$3
  shift 3
  if ! "$@" > "$dir/generate.log" 2>&1; then
    echo "$description" > "$dir/bad_input.txt"
    unmade "$dir"
    return 1
  fi
  echo "$copy, $(sed -n 's/^negative: //p' "$dir/generate.log")" > "$dir/bad_input.txt"
}

# Copy of a database made by one of the OpenROAD scripts of this folder
odb_copy() {
  dir=$1
  script=$2
  input=$3
  copy=$4
  description=$5
  bad_copy "$dir" "$copy" "$description" env NEGATIVE_INPUT="$input" NEGATIVE_OUTPUT="$copy" \
    openroad -threads 1 -exit -no_init "tests/negative/$script"
}

# Copy of the sources with exactly one line changed
# The check's runner is copied with them and runs unchanged in the copy,
# because it reads rtl/ and design.json beside itself.
rtl_copy() {
  dir=$1
  file=$2
  script=$3
  description=$4
  shift 4
  echo "$description" > "$dir/bad_input.txt"
  mkdir -p "$dir/tree"
  tar -c design.json rtl "$@" | tar -x -C "$dir/tree"
  sed -i "$script" "$dir/tree/rtl/$file"
  diff "rtl/$file" "$dir/tree/rtl/$file" > "$dir/generate.log"
  if ! [ "$(grep -c '^<' "$dir/generate.log")" -eq 1 ]; then
    unmade "$dir"
    return 1
  fi
}

# Empty folder of one check
check_folder() {
  dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir"
}

# Four-state simulation
xcheck() {
  check_folder xcheck
  file=${xcheck_reset%%:*}
  register=${xcheck_reset##*:}
  rtl_copy "$dir" "$file" "0,/^ *$register <= [^;]*'[^;]*;$/{//d}" \
    "RTL copy $dir/tree/rtl/$file without the reset of $register" tests/xcheck tests/common || return
  "$dir/tree/tests/xcheck/run_xcheck.sh" "$dir/run" > "$dir/check.log" 2>&1
  finish "$dir" $? "^ERROR .* unknown|^XCHECK FAIL"
}

# Clock alignment of the RTL
clock_alignment() {
  check_folder clock_alignment
  rtl_copy "$dir" bsf_clock_gen.sv "s/^\( *$phase_reset <= \)1'b0;/\11'b1;/" \
    "RTL copy $dir/tree/rtl/bsf_clock_gen.sv with $phase_reset reset to 1" tests/clock_alignment tests/common \
    tests/xcheck/kit_models.sh || return
  "$dir/tree/tests/clock_alignment/run_clock_alignment.sh" "$dir/run" > "$dir/check.log" 2>&1
  finish "$dir" $? "^ERROR |^ALIGNMENT FAIL"
}

# Floorplan check
floorplan() {
  check_folder floorplan
  odb_copy "$dir" move_sram.tcl "$placed" "$dir/moved.odb" "copy of $placed with one SRAM moved" || return
  FLOORPLAN_ODB=$dir/moved.odb openroad -threads 1 -exit -no_init scripts/check_floorplan.tcl > "$dir/check.log" 2>&1
  finish "$dir" $? "^FAIL +(legality|keep-outs) "
}

# Clock skew report at the slow corner
clock_skew() {
  check_folder clock_skew
  odb_copy "$dir" delay_clock_leaf.tcl "$clocked" "$dir/delayed.odb" \
    "copy of $clocked with a delay cell ahead of a clk_h leaf buffer" || return
  CLOCK_REPORT_ODB=$dir/delayed.odb CLOCK_REPORT_CORNER=slow CLOCK_REPORT_SPEF=$spef \
    openroad -threads 1 -exit -no_init scripts/clock_skew_report.tcl > "$dir/check.log" 2>&1
  finish "$dir" $? "^clk_h +[0-9].*FAIL skew"
}

# Per-crossing report at the slow corner, with the packer's staging register clocked late
crossing_report() {
  check_folder crossing_report
  bad_copy "$dir" "$dir/delayed.odb" "copy of $clocked with a delay cell ahead of a staging register's clk_h leaf" \
    env NEGATIVE_INPUT="$clocked" NEGATIVE_OUTPUT="$dir/delayed.odb" NEGATIVE_LEAF_LOADS='u_packer/staged_payload*' \
    openroad -threads 1 -exit -no_init tests/negative/delay_clock_leaf.tcl || return
  CLOCK_REPORT_ODB=$dir/delayed.odb CLOCK_REPORT_CORNER=slow CLOCK_REPORT_SPEF=$spef \
    CLOCK_REPORT_CROSSINGS=$dir/crossings_slow.rpt \
    openroad -threads 1 -exit -no_init scripts/clock_skew_report.tcl > "$dir/check.log" 2>&1
  finish "$dir" $? "^FAIL +clk_h->clk_f "
}

# Scan shift simulation
scan_shift() {
  check_folder scan_shift
  bad_copy "$dir" "$dir/broken.v" "copy of $netlist with two scan inputs swapped" \
    tests/negative/break_scan_chain.sh "$netlist" "$dir/broken.v" || return
  scripts/scan_shift_sim.sh "$dir/broken.v" "$dir/run" > "$dir/check.log" 2>&1
  finish "$dir" $? "^SCAN ERROR|^SCAN FAIL"
}

# Two at a time, one thread each
{ floorplan; xcheck; clock_alignment; crossing_report; } &
first=$!
{ clock_skew; scan_shift; } &
second=$!
wait $first $second

failed=0
for check in xcheck clock_alignment floorplan clock_skew crossing_report scan_shift; do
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
  echo "own-checks-negative: $failed of 6 checks not seen to fail on their bad input"
  exit 1
fi
echo "own-checks-negative: every check failed on its bad input"
