#!/bin/sh
# Scan shift simulation of a judith_bsf netlist (.v, or an .odb to write one from) in Icarus
set -e
cd "$(dirname "$0")/.."
design=${1:-build/flow/results/ihp-sg13g2/judith_bsf/base/6_final.v}
out=${2:-build/scan}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Netlist
case "$design" in
  *.odb)
    netlist=$out/judith_bsf.v
    echo "read_db $design
write_verilog $netlist" > "$out/write_netlist.tcl"
    openroad -exit -no_init -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
      || { cat "$out/write_netlist.log"; exit 1; }
    ;;
  *)
    netlist=$design
    ;;
esac

# Cell models
# The kit's models have no delay once their timing is removed, so a flop
# behind more clock buffers would take its neighbour's new value. Flop and
# latch outputs get 0.1 ns.
tests/xcheck/kit_models.sh "$out/kit"
sed 's/^\([ \t]*buf\) (\(Q\|Q_N\), int_fwire_IQ/\1 #0.1 (\2, int_fwire_IQ/' "$out/kit/sg13g2_cells.v" > "$out/kit/sg13g2_cells_delayed.v"

# Spare flops stay off the chains
flops=$(grep '^ *sg13g2_sdf' "$netlist" | grep -vc ' spare_' || true)
if [ "$flops" -eq 0 ]; then
  echo "SCAN FAIL: no scan flops in $netlist"
  exit 1
fi
iverilog -g2012 -I tests/common -o "$out/scan.vvp" -s judith_bsf_scan_tb \
  "$netlist" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$out/kit/sg13g2_udp.v" "$out/kit/sg13g2_cells_delayed.v" \
  tests/scan/judith_bsf_scan_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/scan.vvp" +flops="$flops" | tee "$out/scan.log"
grep -q "^SCAN PASS" "$out/scan.log"
