# Copy of a placed database with one SRAM moved off the manufacturing grid
#
#   NEGATIVE_INPUT=3_place.odb NEGATIVE_OUTPUT=copy.odb openroad -exit -no_init tests/negative/move_sram.tcl

read_db $::env(NEGATIVE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
if {![llength $srams]} {
  puts "ERROR: no SRAM in $::env(NEGATIVE_INPUT)"
  exit 1
}
set sram [$block findInst [lindex [lsort $srams] 0]]

# Half a grid step east
# The SRAMs are placed LOCKED or FIRM, which odb will not move, so the
# status is lifted for the move and put back.
set shift [expr {max(1, [$tech getManufacturingGrid] / 2)}]
lassign [$sram getLocation] x y
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x + $shift}] $y
$sram setPlacementStatus $status
puts [format "negative: %s moved %.3f um east, from x %.3f to %.3f um" [$sram getName] \
  [expr {double($shift) / $dbu}] [expr {double($x) / $dbu}] [expr {double($x + $shift) / $dbu}]]
write_db $::env(NEGATIVE_OUTPUT)
