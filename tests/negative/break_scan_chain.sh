#!/bin/sh
# Copy of a judith_bsf netlist (.v, or an .odb to write one from) with the scan inputs of two flops swapped
set -e
design=$1
broken=$2
mkdir -p "$(dirname "$broken")"

case "$design" in
  *.odb)
    netlist=${broken%.v}_source.v
    echo "read_db $design
write_verilog $netlist" > "${broken%.v}_write.tcl"
    openroad -exit -no_init -threads 1 "${broken%.v}_write.tcl" > "${broken%.v}_write.log" 2>&1 \
      || { cat "${broken%.v}_write.log"; exit 1; }
    ;;
  *)
    netlist=$design
    ;;
esac

# The first scan flop and the one halfway down the netlist trade SCD nets,
# which breaks a link of each of their chains
awk -v out="$broken" '
  function scan_net(line) {
    sub(/^[ \t]*\.SCD\(/, "", line)
    sub(/\)(,|\);)[ \t]*$/, "", line)
    return line
  }
  FNR == NR {
    if ($1 ~ /^sg13g2_sdf/) {
      instance = $2
    }
    if ($0 ~ /^[ \t]*\.SCD\(/) {
      count++
      lines[count] = FNR
      names[count] = instance
      nets[count] = scan_net($0)
    }
    next
  }
  FNR == 1 {
    second = int(count / 2) + 1
    while (second <= count && nets[second] == nets[1]) {
      second++
    }
    if (count < 2 || second > count) {
      print "ERROR: no two scan flops with different SCD nets"
      exit 1
    }
    swap[lines[1]] = nets[second]
    swap[lines[second]] = nets[1]
    printf "negative: SCD of %s (%s) and %s (%s) swapped, %d scan flops\n", names[1], nets[1], names[second], nets[second], count
  }
  FNR in swap {
    tail = $0
    sub(/^[ \t]*\.SCD\(/, "", tail)
    tail = substr(tail, length(scan_net($0)) + 1)
    match($0, /^[ \t]*\.SCD\(/)
    $0 = substr($0, 1, RLENGTH) swap[FNR] tail
  }
  { print > out }
' "$netlist" "$netlist"
