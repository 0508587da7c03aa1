# Final netlist for simulation, with the names that the parasitics use
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Escaped slashes from the tree builder, as in scripts/power_groups.tcl
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# Cells without signal pins are left out
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] { $lib getMasters }]] {
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
