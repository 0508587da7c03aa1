#!/bin/sh
# Runs the $isunknown case in Icarus and in Verilator and prints each simulator's verdict line
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/xcheck_icarus_case}
mkdir -p "$out/verilator"
out=$(cd "$out" && pwd)

iverilog -g2012 -o "$out/isunknown_stale.vvp" "$here/isunknown_stale.v"
vvp -n "$out/isunknown_stale.vvp" > "$out/icarus.log"

verilator --binary --timing -j 4 -Wno-fatal --Mdir "$out/verilator" -o isunknown_stale \
  "$here/isunknown_stale.v" > "$out/verilator_build.log" 2>&1 || { cat "$out/verilator_build.log"; exit 1; }
"$out/verilator/isunknown_stale" > "$out/verilator.log"

for simulator in icarus verilator; do
  echo "== $simulator"
  grep -E '^(\$|\(|\{|check|[0-9]+ of)' "$out/$simulator.log"
  grep "^ISUNKNOWN" "$out/$simulator.log" || { echo "$simulator gave no verdict"; exit 1; }
done
