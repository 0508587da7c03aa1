# Clock root, clk_f branches and the tree builder's nets

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]

# The tree builder and the balancing after it estimate clock wires alike
source $::env(BSF_FLOW)/clock_rc.tcl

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

# Divider outputs
# A divider output also drives the next flop of its scan chain, which can lie
# hundreds of microns away (r24: u_divider_q to u_reset_f/u_stage1, 0.085 pF).
# Hold repair splits that wire after the tree, and the lighter load made clk_q
# 0.37 ns earlier than the tree stage had balanced it. Every load but the root
# cells goes behind a buffer beside the divider, so the divider's load is
# final before the tree.
foreach name $divider_names {
  set output [get_pins $name/Q]
  set far_loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $root_cells} {
      lappend far_loads $pin
    }
  }
  if {[llength $far_loads]} {
    lassign [[$block findInst $name] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_1 -net [get_full_name [get_nets -of_objects $output]] -load_pins $far_loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name divider_load
  }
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
  if {[string match u_packer/captured_* $name] || [string match u_packer/g_captured_gate* $name]} {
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
set root_buffers [dict create]
foreach {branch net pins} $branches {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $pins \
    -location $root_location -buffer_name ${branch}_root -net_name $branch]
  lappend root_cells [get_full_name $buffer]
  # The tree builder skips a net that an inserted buffer drives
  [$block findInst [get_full_name $buffer]] setSourceType NETLIST
  dict set root_buffers $branch [get_full_name $buffer]
  if {$branch ne "clk_h"} {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
  }
}
puts "clock root: [llength $leaf_pins] clk_f leaves, [llength $capture_pins] capture registers"

source $::env(BSF_FLOW)/clock_repair.tcl

# Loads by their nearest centre, leaving out centres that get none
proc ::nearest_centres {loads centres} {
  set members [lrepeat [llength $centres] {}]
  foreach load $loads {
    lassign $load name x y
    set best 0
    set best_distance inf
    set index 0
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lset members $best [concat [lindex $members $best] [list $load]]
  }
  return [lsearch -all -inline -not -exact $members {}]
}

# Regions of a branch
# Loads are grouped by k-means on their pin positions, from a grid of starting
# centres, so the grouping repeats exactly. Each group gets a buffer at its
# centre, fed from the branch root through a repeater every spacing microns.
proc ::region_trees {branch root_buffer region_count spacing} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set root_inst [$block findInst $root_buffer]
  lassign [$root_inst getLocation] root_x root_y
  set root_x [expr {double($root_x) / $dbu}]
  set root_y [expr {double($root_y) / $dbu}]
  set root_net [get_full_name [get_nets -of_objects [get_pins $root_buffer/X]]]

  set loads {}
  foreach pin [get_pins -of_objects [get_nets $root_net] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set x_low [lindex $xs 0]
  set y_low [lindex $ys 0]
  set width [expr {[lindex $xs end] - $x_low}]
  set height [expr {[lindex $ys end] - $y_low}]

  # Starting centres on a grid of two rows
  set columns [expr {($region_count + 1) / 2}]
  set centres {}
  for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {$x_low + ($column + 0.5) * $width / $columns}] \
        [expr {$y_low + ($row + 0.5) * $height / 2}]]
    }
  }

  # k-means
  for {set iteration 0} {$iteration < 40} {incr iteration} {
    set members [::nearest_centres $loads $centres]
    set moved [lmap group $members {::load_centre $group}]
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  set members [::nearest_centres $loads $centres]

  # Region buffers and their repeaters
  set region_nets {}
  set region_cells {}
  set region 0
  foreach group $members {
    set centre [::load_centre $group]
    lassign $centre centre_x centre_y
    set pins [lmap load $group {lindex $load 0}]
    set buffer [get_full_name [insert_buffer -buffer_cell sg13g2_buf_16 -net $root_net -load_pins $pins \
      -location $centre -buffer_name ${branch}_region -net_name ${branch}_region_net]]
    [$block findInst $buffer] setSourceType NETLIST
    lappend region_cells $buffer
    lappend region_nets [get_full_name [get_nets -of_objects [get_pins $buffer/X]]]
    set distance [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
    set repeaters [expr {int(ceil($distance / $spacing)) - 1}]
    set load_pin $buffer/A
    # The first repeater stands beside the root, so the root drives only
    # short wires and each trunk is a chain of two-pin nets. As one net of
    # eight long branches, r12's routed trunk took a topology of its own and
    # its branch delays differed from the estimate by up to 0.08 ns.
    for {set step $repeaters} {$step >= 0} {incr step -1} {
      set fraction [expr {double($step) / ($repeaters + 1)}]
      set location [list [expr {$root_x + $fraction * ($centre_x - $root_x)}] \
        [expr {$root_y + $fraction * ($centre_y - $root_y)}]]
      set repeater [get_full_name [insert_buffer -buffer_cell sg13g2_buf_16 -net $root_net \
        -load_pins [get_pins $load_pin] -location $location -buffer_name ${branch}_repeater]]
      lappend region_cells $repeater
      set load_pin $repeater/A
    }
    puts [format "clock region  %-8s %2d: %4d loads around %6.1f %6.1f um, %d repeaters" \
      $branch $region [llength $group] $centre_x $centre_y [expr {$repeaters + 1}]]
    incr region
  }
  return [list $region_nets $region_cells]
}

# clk_h regions
# One tree over the whole core put its branch points in the free row between
# the SRAM pairs and reached the channels by leaf wires of 500 um and more
# (leaves from 2.5 to 4.2 ns at slow). Each region of clk_h loads gets a tree
# of its own.
# The falling-edge registers share one clock inverter per unit until the tree
# step clones it beside each register; cloned first, every load lies where its
# register is.
repair_clock_inverters
lassign [::region_trees clk_h [dict get $root_buffers clk_h] $::env(CLK_H_REGIONS) \
  $::env(CLOCK_REPEATER_SPACING)] region_nets region_cells
lappend tree_nets {*}$region_nets
lappend root_cells {*}$region_cells

# Trunk nets
# insert_buffer makes signal nets, so the clk_h trunk from its root to the
# region buffers was estimated with the signal wire parasitics. The nets of
# the branch roots, repeaters and region buffers are marked as clock nets.
foreach name [concat [dict values $root_buffers] $region_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      $net setSigType CLOCK
    }
  }
}

# Clock gates by their registers
# A gate drives at most eight registers, but its one drive strength cannot
# reach them all within the clock slew limit when they lie far apart. Each
# gate gets a leaf buffer, and both stand in the middle of the registers.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  # A scan lockup latch on the gated clock stays on the gate
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match scan_lockup_latch_* [[$iterm getInst] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  if {[llength $loads] == 0 || [llength $loads] > 8} {
    error "clock gate [$inst getName] drives [llength $loads] registers"
  }
  set centre [::load_centre $loads]
  $inst setLocation [expr {round([lindex $centre 0] * $dbu)}] [expr {round([lindex $centre 1] * $dbu)}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [[[$inst findITerm GCLK] getNet] getName] \
    -load_pins [lmap load $loads {lindex $load 0}] -location $centre -buffer_name clock_gate_leaf]
  foreach net [list [[$inst findITerm GCLK] getNet] [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]] {
    $net setSigType CLOCK
  }
  incr gates
}
puts "clock gates: $gates placed by their registers, each with a leaf buffer"

# Gates off the tree builder's nets
# The builder takes a gate for a macro and builds its registers a tree of
# their own below one more buffer (r22: clk_h leaves 0.45 ns later than
# r19's before padding). The gates leave the nets here and are fed from the
# roots of the built trees afterwards (::feed_clock_gates).
set ::gate_roots [dict create]
foreach gate [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"] {
  set pin [get_pins -of_objects $gate -filter "name == CLK"]
  set net [get_nets -of_objects $pin]
  dict set ::gate_roots [get_full_name $gate] [get_full_name $net]
  disconnect_pin $net $pin
}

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
