# Functional ECO 1, steps 1 to 4, on a copy of the start database
#
# The plan (eco/eco1/plan.tcl, made by eco/eco1/derive.py from the start
# database) names the new cell, its site, the fillers under it and the nets
# it joins. One session places, routes and fills, since incremental global
# routing only routes what changes in its own session; a database is saved
# after each step:
#   1_place.odb   the new cell on its site, joined to its nets, every start cell locked
#   2_fillers.odb the fillers under the new cell removed, and no other
#   3_grt.odb     incremental global route, with wires destroyed only on the patch's nets
#   4_route.odb   detailed route, antenna repair and fill
# ECO1_START, ECO1_PLAN, ECO1_OUT (folder) and ECO1_REPORTS name the files.

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../../flow]
set out $::env(ECO1_OUT)
set reports $::env(ECO1_REPORTS)
file mkdir $out $reports
source $::env(ECO1_PLAN)

proc ::eco1_step {name start} {
  puts [format "eco1: step %s done in %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

read_db $::env(ECO1_START)
set block [ord::get_db_block]
source $flow_dir/fastroute.tcl

# Every start cell is locked for the whole patch, fillers too
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    error "eco1: start cell [$inst getName] is [$inst getPlacementStatus]"
  }
  lappend start_cells [list [$inst getName] [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
set start_count [llength $start_cells]
global_route -start_incremental

# Step 1: the new cell on its site and its nets
set time [clock milliseconds]
set driven [$block findNet $eco1_driven_net]
set driver [$block findInst $eco1_driver]
set tap [$block findNet $eco1_reset_tap]
if {$driven eq "NULL" || $driver eq "NULL" || $tap eq "NULL"} {
  error "eco1: the start database lacks a net or cell that the plan names"
}
set driver_pin [$driver findITerm $eco1_driver_pin]
if {[$driver_pin getNet] ne $driven} {
  error "eco1: $eco1_driver/$eco1_driver_pin does not drive $eco1_driven_net"
}
set master [[ord::get_db] findMaster $eco1_new_master]
set inst [odb::dbInst_create $block $master $eco1_new_inst]
lassign $eco1_location x y
$inst setOrient $eco1_orient
$inst setLocation $x $y
$inst setPlacementStatus PLACED
set new_net [odb::dbNet_create $block $eco1_new_net]
$driver_pin disconnect
$driver_pin connect $new_net
dict for {pin net_name} $eco1_new_pins {
  [$inst findITerm $pin] connect [$block findNet $net_name]
}
global_connect
puts "eco1: $eco1_new_inst ($eco1_new_master) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] $eco1_orient,\
  $eco1_driver/$eco1_driver_pin now drives $eco1_new_net"
write_db $out/1_place.odb
::eco1_step 1_place $time

# Step 2: the fillers under the new cell, and no other
set time [clock milliseconds]
set removed 0
set box [$inst getBBox]
foreach name $eco1_fillers {
  set filler [$block findInst $name]
  if {$filler eq "NULL" || ![string match sg13g2_fill_* [[$filler getMaster] getName]]} {
    error "eco1: $name is not a filler of the start database"
  }
  set fbox [$filler getBBox]
  if {[$fbox xMin] < [$box xMin] || [$fbox xMax] > [$box xMax] || [$fbox yMin] != [$box yMin]} {
    error "eco1: filler $name lies outside the new cell"
  }
  odb::dbInst_destroy $filler
  incr removed
}
puts "eco1: $removed fillers removed under $eco1_new_inst"
check_placement -verbose
write_db $out/2_fillers.odb
::eco1_step 2_fillers $time

# Step 3: incremental global route; wires are destroyed only on the nets
# whose pins changed: commit_start (new driver) and the reset tap (new load).
# The new net has no wire yet.
set time [clock milliseconds]
set touched {}
foreach net [list $driven $tap $new_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched [$net getName]
}
puts "eco1: nets routed again: [join $touched {, }]"
# The patch's nets are routed at the technology's spacing. With the clock
# trees' double spacing on them (a trial on release 3.0's database) the router
# also moved a neighbour, u_regs/_0475_, to make room.
global_route -end_incremental
write_db $out/3_grt.odb
::eco1_step 3_grt $time

# Step 4: detailed route, antenna repair and fill
# The router takes every net that carries a non-default rule and lies
# closer to its neighbours than that rule as a violation to mend, and so
# routes again most of the clock trees' nets (a trial on release 3.0's
# database: 342 Metal1 and Metal2 spacing flags at the first pass, 52 clock
# nets and 2 of their neighbours routed anew). Their wires meet the
# technology's rules, so the rules come off for the detailed route, which
# then leaves those wires where they are. It still writes every net's wire
# back, and those nets' segments then lose their rule (a second trial: the
# same shapes, written as TAPER). So each such net's wire is kept as the
# start has it, in a wire of the block that belongs to no net, and takes the
# router's place afterwards, with the rule put back on the net.
set time [clock milliseconds]
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    if {[$net getName] in $touched} {
      error "eco1: [$net getName], a net that the patch routes again, has a non-default rule"
    }
    set kept [odb::dbWire_create $block]
    $kept append [$net getWire]
    lappend rules [list [$net getName] [$rule getName] $kept]
    $net setNonDefaultRule NULL
  }
}
puts "eco1: non-default rules taken off [llength $rules] nets for the detailed route"
detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1
}
if {[check_antennas]} {
  error "eco1: antenna violations remain after three repairs"
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] >= 2} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco1: [llength $unrouted] nets without a route, [lrange $unrouted 0 9]"
}
foreach entry $rules {
  lassign $entry name rule kept
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  $kept attach $net
  $net setNonDefaultRule [$block findNonDefaultRule $rule]
}
puts "eco1: start wires and non-default rules put back on [llength $rules] nets"
filler_placement $::env(FILL_CELLS)
global_connect
# Start cells back to their own status
foreach pair $start_cells {
  lassign $pair name status
  if {$name ni $eco1_fillers} {
    [$block findInst $name] setPlacementStatus $status
  }
}
check_placement -verbose
set added [expr {[llength [$block getInsts]] - $start_count + $removed}]
puts "eco1: cells added $added (fillers removed $removed)"
write_db $out/4_route.odb
::eco1_step 4_route $time
