#!/bin/sh
# Copies the kit's cell models for simulation without timing: specify blocks removed, delayed_* pins read as the pins
set -e
out=${1:-build/kit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

# The flops clock from nets that only $setuphold drives, so they follow the plain pins instead
awk '/^[ \t]*specify/ { skip = 1 } !skip { print } /^[ \t]*endspecify/ { skip = 0 }' "$kit/sg13g2_stdcell.v" \
  | sed -e '/^[ \t]*wire delayed_/d' -e 's/delayed_//g' > "$out/sg13g2_cells.v"
cp "$kit/sg13g2_udp.v" "$out/sg13g2_udp.v"
