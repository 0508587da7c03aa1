#!/usr/bin/env bash
# Synthesis diagnosis: the block synthesized in several ways, side by side,
# each counted by unit and timed before placement.
#
#   scripts/synth_diagnosis.sh OUT [VARIANT...]
#
# Variants (default: all), each set in full on make's command line, so that
# it does not depend on the synthesis settings of flow/config.mk:
#   A   release 1.4's settings: -noabc -booth, the flow's area script and one
#       delay target for every module
#   B   A, with each unit given its own delay target (-D) through flow/synth.tcl
#   C   B, with Yosys's generic ABC pass back (no -noabc)
#   D   B, with the flow's speed script in place of its area script
#   E   C, with each unit mapped by flow/abc_target.script at 75% of its budget
#   E2  C, the same at 100% of its budget
#   E3  E without the generic pass
#   F   E2, with the generic pass run by flow/abc_generic.script, which leaves
#       out the SAT sweeping (&fraig -x) of Yosys's own script
#   G   F, with the bitmap input at its port relation (6,523 ps) and the
#       stripe buffer at the SRAM write launch (5,341 ps)
#   G2  G, with the estimator at the clk_h to clk_q relation (10,682 ps)
# Each variant runs the flow's synthesis in OUT/flow under its own variant
# name, then scripts/cells_by_unit.tcl and scripts/synth_timing.tcl on its
# database. Each variant's summary is OUT/VARIANT.txt. A variant that fails or
# leaves a figure out fails the script.
set -uo pipefail
out=${1:?usage: synth_diagnosis.sh OUT [VARIANT...]}
shift
variants=("$@")
[ ${#variants[@]} -gt 0 ] || variants=(A B C D E E2 E3 F G G2)
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)
export TMPDIR=/tmp

# Budgets in ps: each unit's tightest relation, after the capture clock's
# setup uncertainty (Judith-BSF clocking, Timing budgets)
budgets="u_estimator=22046 u_bitmap=11023 u_buffer=11023 u_group*=5341 u_skew=11023 u_config=10682 u_regs=11364 u_packer=5511 u_clock=5511"
targets() {
  local fraction=$1 entry result=""
  for entry in $budgets; do
    result+="${entry%%=*}=$(awk -v b="${entry#*=}" -v f="$fraction" 'BEGIN { printf "%d", b * f + 0.5 }') "
  done
  echo "${result% }"
}

settings() {
  local unit_script="SYNTH_SCRIPT=$root/flow/synth.tcl"
  local target_script="SYNTH_ABC_TARGET_SCRIPT=$root/flow/abc_target.script"
  local generic_script="SYNTH_GENERIC_ABC_SCRIPT=$root/flow/abc_generic.script"
  # Release 1.4's settings, which every variant starts from
  echo "SYNTH_SCRIPT=$FLOW_HOME/scripts/synth.tcl"
  echo "SYNTH_ARGS=-noabc -booth"
  echo "ABC_AREA=1"
  echo "SYNTH_UNIT_PERIODS="
  echo "SYNTH_ABC_TARGET_SCRIPT="
  echo "SYNTH_GENERIC_ABC_SCRIPT="
  case $1 in
    A) ;;
    B) echo "$unit_script"; echo "SYNTH_UNIT_PERIODS=$(targets 1.0)" ;;
    C) echo "$unit_script"; echo "SYNTH_UNIT_PERIODS=$(targets 1.0)"; echo "SYNTH_ARGS=-booth" ;;
    D) echo "$unit_script"; echo "SYNTH_UNIT_PERIODS=$(targets 1.0)"; echo "ABC_AREA=0" ;;
    E) echo "$unit_script"; echo "SYNTH_UNIT_PERIODS=$(targets 0.75)"; echo "$target_script"; echo "SYNTH_ARGS=-booth" ;;
    E2) echo "$unit_script"; echo "SYNTH_UNIT_PERIODS=$(targets 1.0)"; echo "$target_script"; echo "SYNTH_ARGS=-booth" ;;
    E3) echo "$unit_script"; echo "SYNTH_UNIT_PERIODS=$(targets 0.75)"; echo "$target_script" ;;
    F) echo "$unit_script"; echo "SYNTH_UNIT_PERIODS=$(targets 1.0)"; echo "$target_script"; echo "SYNTH_ARGS=-booth"
       echo "$generic_script" ;;
    G|G2)
      local periods
      periods=$(targets 1.0 | sed 's/u_bitmap=[0-9]*/u_bitmap=6523/; s/u_buffer=[0-9]*/u_buffer=5341/')
      [ "$1" = G ] || periods=$(echo "$periods" | sed 's/u_estimator=[0-9]*/u_estimator=10682/')
      echo "$unit_script"; echo "SYNTH_UNIT_PERIODS=$periods"; echo "$target_script"; echo "SYNTH_ARGS=-booth"
      echo "$generic_script" ;;
    *) echo "synth_diagnosis: unknown variant $1" >&2; return 1 ;;
  esac
}

run_variant() {
  local v=$1 start status=0
  local -a extra=()
  mapfile -t extra < <(settings "$v") || return 1
  start=$(date +%s)
  make -C "$root" -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$out/flow" \
    NUM_CORES=2 FLOW_VARIANT="$v" "${extra[@]}" synth > "$out/$v.synth.log" 2>&1 || status=1
  local seconds=$(( $(date +%s) - start ))
  local db="$out/flow/results/ihp-sg13g2/judith_bsf/$v/1_synth.odb"
  {
    echo "variant $v: ${extra[*]}"
    echo "synthesis: exit $status, $seconds s"
    CELLS_ODB=$db openroad -exit -no_init "$root/scripts/cells_by_unit.tcl" 2>&1 | sed -n '/^cells_by_unit:/,$p' || status=1
    SYNTH_ODB=$db SYNTH_SDC="$root/flow/judith_bsf.sdc" openroad -exit -no_init "$root/scripts/synth_timing.tcl" 2>&1 \
      | sed -n '/^synth_timing:/,$p' || status=1
  } > "$out/$v.txt"
  grep -q '^total ' "$out/$v.txt" || status=1
  grep -q '^synth_timing: .* endpoints' "$out/$v.txt" || status=1
  return $status
}

pids=()
for v in "${variants[@]}"; do
  settings "$v" > /dev/null || exit 1
  run_variant "$v" &
  pids+=($!)
done
status=0
for i in "${!pids[@]}"; do
  if wait "${pids[$i]}"; then
    echo "synth_diagnosis: ${variants[$i]} done"
  else
    echo "synth_diagnosis: FAIL, variant ${variants[$i]}"; status=1
  fi
  cat "$out/${variants[$i]}.txt" 2>/dev/null
done
exit $status
