# Clock root, clk_f branches and the tree builder's nets

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]

# Clock root
set root_mux [$block findInst u_clock/u_mux_f/u_cell]
lassign [$root_mux getLocation] root_x root_y
set root_net [[$root_mux findITerm X] getNet]

# Root dividers, their next-state logic and the divided-clock muxes beside
# the clk_f mux
# The dividers hang on the clock root ahead of the clk_f tree, so the
# divided trees start early enough to meet their insertion target. Their
# logic comes along, or the divider outputs would drive long wires.
set divider_names {u_clock/u_divider_run u_clock/u_divider_h u_clock/u_divider_q}
set root_cells [concat $divider_names u_clock/u_mux_h/u_cell u_clock/u_mux_q/u_cell]
foreach cell [get_cells [get_fanin -to [get_pins -of_objects [get_cells $divider_names] -filter "name == D"] \
  -only_cells -flat]] {
  set name [get_full_name $cell]
  if {![[[$block findInst $name] getMaster] isSequential]} {
    lappend root_cells $name
  }
}
set column 0
foreach name $root_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock root cell $name not found"
  }
  set x [expr {$root_x + (($column % 4) - 2) * round(8.0 * $dbu)}]
  set y [expr {$root_y + (1 + $column / 4) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr column
}

# clk_f branches
# The packer's capture registers sample clk_h data and get a branch of
# their own, later than the rest of clk_f, so that the crossing skew stays
# small. Every other clk_f sink hangs on the leaf branch.
set leaf_pins {}
set capture_pins {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set name [[$iterm getInst] getName]
  if {$name in $divider_names} {
    continue
  }
  set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
  if {[string match u_packer/captured_* $name]} {
    lappend capture_pins $pin
  } else {
    lappend leaf_pins $pin
  }
}
if {![llength $capture_pins]} {
  error "no packer capture registers on the clk_f root"
}

# Branch roots
# Each tree starts at a strong buffer beside the clock root. The buffer and
# net names get a number appended, so the nets are found again from the
# buffers.
set root_location [list [expr {double($root_x) / $dbu}] [expr {double($root_y + 4 * $row_height) / $dbu}]]
set branches [list clk_f_leaf [$root_net getName] $leaf_pins clk_f_capture [$root_net getName] $capture_pins]
foreach {branch mux} {clk_h u_clock/u_mux_h/u_cell clk_q u_clock/u_mux_q/u_cell pclk u_clock/u_mux_p/u_cell} {
  set net [[[$block findInst $mux] findITerm X] getNet]
  lappend branches $branch [$net getName] [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
}
set tree_nets {}
foreach {branch net pins} $branches {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $pins \
    -location $root_location -buffer_name ${branch}_root -net_name $branch]
  lappend root_cells [get_full_name $buffer]
  # The tree builder skips a net that an inserted buffer drives
  [$block findInst [get_full_name $buffer]] setSourceType NETLIST
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}
puts "clock root: [llength $leaf_pins] clk_f leaves, [llength $capture_pins] capture registers"

# The tree builder moves a tree's driver to its sinks, away from the root
detailed_placement
foreach name $root_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

# Tree builder's nets
# CTS_ARGS replaces the cluster and distance settings, so they are passed
# again.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets $tree_nets]
