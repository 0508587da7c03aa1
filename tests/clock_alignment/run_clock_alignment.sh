#!/bin/sh
# Clock alignment simulation of bsf_clock_gen in Icarus with the kit's cell models
set -e
cd "$(dirname "$0")/../.."
out=${1:-build/clock_alignment}
mkdir -p "$out"
tests/xcheck/kit_models.sh "$out/kit"

iverilog -g2012 -I tests/common -o "$out/alignment.vvp" -s bsf_clock_gen_tb \
  rtl/bsf_pkg.sv rtl/bsf_sync2.sv rtl/bsf_reset_sync.sv rtl/bsf_clear_sync.sv rtl/bsf_clock_mux.sv rtl/bsf_clock_gen.sv \
  "$out/kit/sg13g2_udp.v" "$out/kit/sg13g2_cells.v" \
  tests/clock_alignment/bsf_clock_gen_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/alignment.vvp" | tee "$out/alignment.log"
grep -q "^ALIGNMENT PASS" "$out/alignment.log"
