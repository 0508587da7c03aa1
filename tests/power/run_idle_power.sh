#!/bin/sh
# Idle power of the final netlist at the typical corner, with the block enabled and with it in reset
#
# Writes the netlist from the database, simulates tests/power/judith_bsf_idle_tb.sv on it in Icarus
# with the kit's cell models (flop outputs delayed by 0.1 ns, as in scripts/scan_shift_sim.sh), dumps
# 2 us of activity after setup, and runs scripts/power_groups.tcl on each VCD with sign-off's typical
# parasitics. Results are in OUT/enabled and OUT/reset.
#
# Usage: tests/power/run_idle_power.sh [ODB] [SIGNOFF] [OUT]
#   ODB defaults to build/flow/results/ihp-sg13g2/judith_bsf/eco/6_final.odb, SIGNOFF (sign-off's run
#   folder, for the parasitics, port loads and SRAM Liberty) to build/signoff/judith_bsf, OUT to
#   build/power/idle.
set -e
cd "$(dirname "$0")/../.."
odb=${1:-build/flow/results/ihp-sg13g2/judith_bsf/eco/6_final.odb}
signoff=${2:-build/signoff/judith_bsf}
out=${3:-build/power/idle}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Netlist
NETLIST_ODB=$odb NETLIST_OUT=$out/judith_bsf.v \
  openroad -no_splash -no_init -threads 1 -exit tests/power/write_netlist.tcl > "$out/write_netlist.log" 2>&1 ||
  { cat "$out/write_netlist.log"; exit 1; }

# Cell models, flop and latch outputs 0.1 ns late so that no flop behind a longer clock path takes its
# neighbour's new value
tests/xcheck/kit_models.sh "$out/kit"
sed 's/^\([ \t]*buf\) (\(Q\|Q_N\), int_fwire_IQ/\1 #0.1 (\2, int_fwire_IQ/' "$out/kit/sg13g2_cells.v" \
  > "$out/kit/sg13g2_cells_delayed.v"

iverilog -g2012 -I tests/common -o "$out/idle.vvp" -s judith_bsf_idle_tb \
  "$out/judith_bsf.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$out/kit/sg13g2_udp.v" "$out/kit/sg13g2_cells_delayed.v" \
  tests/power/judith_bsf_idle_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

# clk_f at the bench's period (design.json's first clock), which the power script's VCD clock reads too
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
status=0
for mode in enabled reset; do
  mkdir -p "$out/$mode"
  start=$(date +%s)
  vvp -n "$out/idle.vvp" +mode=$mode +vcd="$out/$mode/idle.vcd" "+period_ns=$period" > "$out/$mode/sim.log" 2>&1 || true
  if ! grep -q '^IDLE PASS' "$out/$mode/sim.log"; then
    echo "FAIL: $mode simulation, see $out/$mode/sim.log"
    status=1
    continue
  fi
  grep '^IDLE ' "$out/$mode/sim.log" | head -n 1
  echo "  simulation $(($(date +%s) - start)) s"

  POWER_ODB=$odb POWER_SIGNOFF=$signoff POWER_VCD=$out/$mode/idle.vcd POWER_SCOPE=judith_bsf_idle_tb/dut \
    POWER_OUT=$out/$mode POWER_TITLE="idle, $mode" \
    openroad -no_splash -no_init -threads 4 -exit scripts/power_groups.tcl > "$out/$mode/power.log" 2>&1 ||
    { echo "FAIL: $mode power, see $out/$mode/power.log"; status=1; continue; }
  sed -n '/^idle, /,$p' "$out/$mode/power.log"
done
exit $status
