# Insertion padding and timing repair against the built tree

set_propagated_clock [all_clocks]
source $::env(BSF_FLOW)/clock_repair.tcl
::rename_clashing_nets
::feed_clock_gates
::split_clock_fanout 8
source $::env(BSF_FLOW)/clock_insertion.tcl

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair. SDC_FILE is not kept in this stage.
set ::clock_tree_built 1
source $::env(BSF_SDC)
set_propagated_clock [all_clocks]
::estimate_clock_parasitics

# Setup only: hold is repaired after this stage one corner a session
# (hold_repair.tcl), where each divided clock has its own corner's latency
repair_timing_helper -setup

# phase_sync has 1.729 ns of the 5 ns clk_f period inside the block, and in
# the shift mode its register's D input needs a little hold delay at the fast
# corner (-0.067 ns in trial t2). Hold repair met it with an
# sg13g2_dlygate4sd3_1 (0.29 ns fast, 0.66 ns slow), which left functional
# setup 0.241 ns short (t2; r26: 0.257 ns). A fixed sg13g2_dlygate4sd2_1
# (about 0.16 ns fast and 0.36 ns slow at its load) ahead of the register
# covers the hold, and dont_touch keeps repair from removing it.
set sampler ""
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^u_clock/phase_sync_sampled} [get_full_name $cell]]} {
    set sampler $cell
  }
}
if {$sampler eq ""} {
  error "post_cts: no phase_sync register in u_clock"
}
set sampler_d [get_pins -of_objects $sampler -filter "lib_pin_name == D"]
set sampler_net [get_nets -of_objects $sampler_d]
set sampler_box [[sta::sta_to_db_inst $sampler] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -net [get_full_name $sampler_net] -load_pins $sampler_d \
  -location [list [expr {double([$sampler_box xMin]) / $dbu}] [expr {double([$sampler_box yMin]) / $dbu}]] \
  -buffer_name phase_sync_hold
set hold_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[regexp {(^|/)phase_sync_hold[0-9]*$} [get_full_name $cell]]} {
    lappend hold_cells $cell
  }
}
if {[llength $hold_cells] != 1} {
  error "post_cts: [llength $hold_cells] phase_sync hold cells, not 1"
}
# The packer's capture phase register drives the word select into the CRC
# term (a setup path of the full clk_f period) and the enables of the 16
# capture payload gates, whose gated branches arrive late at the fast corner.
# In trial t3 hold repair met the gates with an sg13g2_dlygate4sd3_1 on the
# register's output ahead of every load, and the CRC term then missed setup
# by 0.136 ns at the slow corner. The gate enables get buffers of their own,
# at most eight gates each (the Liberty fanout limit), so that hold delay for
# them stays off the word select.
set capture_register ""
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^u_packer/capture_phase(\$_DFF[A-Z0-9_]*)?$} [get_full_name $cell]]} {
    set capture_register $cell
  }
}
if {$capture_register eq ""} {
  error "post_cts: no capture phase register in u_packer"
}
set capture_q [get_pins -of_objects $capture_register -filter "lib_pin_name == Q"]
set capture_net [sta::sta_to_db_net [get_nets -of_objects $capture_q]]
set block [ord::get_db_block]
set capture_gates {}
foreach inst [$block getInsts] {
  # odb keeps the generate block's brackets escaped
  if {[regexp {^u_packer/g_captured_gate\\?\[[0-9]+\\?\]\.u_gate/u_cell$} [$inst getName]]} {
    set box [$inst getBBox]
    lappend capture_gates [list [$inst findITerm GATE] [$box xMin] [$box yMin]]
  }
}
if {[llength $capture_gates] != 16} {
  error "post_cts: [llength $capture_gates] capture payload gates, not 16"
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set capture_gates [lsort -integer -index 1 $capture_gates]
set left_nets {}
for {set group 0} {$group * 8 < [llength $capture_gates]} {incr group} {
  set members [lrange $capture_gates [expr {$group * 8}] [expr {$group * 8 + 7}]]
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 1]
    incr y [lindex $member 2]
  }
  set buffer [odb::dbInst_create $block $buffer_master u_packer/capture_enable_$group]
  $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  set enable_net [odb::dbNet_create $block u_packer/capture_enable_net_$group]
  [$buffer findITerm A] connect $capture_net
  [$buffer findITerm X] connect $enable_net
  foreach member $members {
    set gate_pin [lindex $member 0]
    lappend left_nets [$gate_pin getNet]
    $gate_pin disconnect
    $gate_pin connect $enable_net
  }
}
# A placement buffer that fed only gates is left without loads: it goes, and
# so does any buffer ahead of it that then has none
proc ::net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}
while {[llength $left_nets]} {
  set net [lindex $left_nets 0]
  set left_nets [lrange $left_nets 1 end]
  if {[::net_loads $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "post_cts: [$net getName] has no loads left, and no buffer drives it"
  }
  set inst [$driver getInst]
  set input_net [[$inst findITerm A] getNet]
  utl::info FLW 9411 "post_cts: [$inst getName] fed only capture gates, removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  # Gates of one group can share a net: it is listed once for each, so its
  # other entries go with it
  set left_nets [lsearch -all -inline -not -exact $left_nets $net]
  if {[lsearch -exact $left_nets $input_net] < 0} {
    lappend left_nets $input_net
  }
}
::estimate_clock_parasitics

# global_connect passes over dont_touch cells (ODB-0383), so the cell's
# supplies are joined before it is fixed
global_connect
set_dont_touch $hold_cells
detailed_placement
check_placement -verbose
