# Scan flops in place of plain flops, before the power grid

# scan_replace crashes on this kit once the power grid exists, so it runs here
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbp} $master]} {
    utl::error FLW 9101 "[$inst getName] ($master) has no scan twin"
  }
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
  }
}
utl::info FLW 9102 "$replaced scan flops on scan_en"

