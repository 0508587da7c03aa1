#!/bin/sh
# Four-state simulation of judith_bsf from reset in Icarus with the kit's SRAM and cell models
set -e
cd "$(dirname "$0")/../.."
out=${1:-build/xcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
tests/xcheck/kit_models.sh "$out/kit"

iverilog -g2012 -I tests/common -o "$out/xcheck.vvp" -s judith_bsf_xcheck_tb \
  $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$out/kit/sg13g2_udp.v" "$out/kit/sg13g2_cells.v" \
  tests/xcheck/judith_bsf_xcheck_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
