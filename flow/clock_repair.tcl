# Clock net names and fanout after the tree

# Nets that share an instance's name
# SPEF names a net's inner nodes net:N, and a reader takes that for a pin of
# the instance of the same name, so such a net loses its parasitics (r07: three
# clk_h region nets named like a region buffer).
proc ::rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "clock repair: $renamed nets renamed apart from instances"
}

# Middle of a group of loads, each given as {pin x y}
proc ::load_centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $group {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Clock buffers over the fanout limit
# The tree builder can give a small region's register tree a single level,
# whose root then drives every leaf buffer of the region (32 in r07). The
# loads are halved along the longer side of their box until each group fits
# the limit, and each group gets a buffer at its middle.
proc ::load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [::load_groups [lrange $sorted $half end] $limit]]
}

proc ::split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffers 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_buf_*"] -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      lappend loads [list $load [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [::load_groups $loads [expr {$limit - 1}]]
    foreach group $groups {
      insert_buffer -buffer_cell sg13g2_buf_16 -net [get_full_name $net] \
        -load_pins [lmap load $group {lindex $load 0}] -location [::load_centre $group] \
        -buffer_name clock_split -net_name clock_split_net
      incr buffers
    }
    puts [format "clock repair: %s drove %d loads, now %d buffers" [get_full_name $net] [llength $loads] [llength $groups]]
  }
  puts "clock repair: $buffers buffers for fanout"
}

# Branch root and the pad cells ahead of it
# The tree stage pads a branch between its clock mux and its root buffer,
# and the ECO trims those pads and the cells that it puts ahead of the
# root. Returns the root buffer's input pin, its
# slow arrival in seconds, and the pad cells ahead of it, nearest first.
proc ::branch_root {branch} {
  set block [ord::get_db_block]
  set root_pin [get_pins -of_objects [get_cells -hierarchical *${branch}_root*] -filter "direction == input"]
  sta::find_timing 0
  set arrival [[sta::vertex_worst_arrival_path_rf [lindex [$root_pin vertices] 0] rise max] arrival]
  set pads {}
  set load_pin [get_full_name $root_pin]
  while {1} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $load_pin]] \
      -filter "direction == output"]]
    if {![string match *${branch}_pad* [get_full_name $driver]] && ![string match *${branch}_trim* [get_full_name $driver]]} {
      break
    }
    lappend pads [$block findInst [get_full_name $driver]]
    set load_pin [get_full_name [get_pins -of_objects $driver -filter "direction == input"]]
  }
  return [list $root_pin $arrival $pads]
}

# Clock gates onto their tree's root
# The gates left the builder's nets before the tree (flow/clock_tree.tcl),
# and each now takes its clock from the root net of its tree through a feed
# buffer shared by at most eight gates near each other. The feed, the gate
# and its leaf buffer take about as long as the builder's three or four
# levels, and the balancing that follows delays early gated registers below
# their gate, where the delay cells toggle only while the gate is open.
proc ::feed_clock_gates {} {
  set feeds 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set loads_of [dict create]
  dict for {name root} $::gate_roots {
    set pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    connect_pin [get_nets $root] $pin
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    dict lappend loads_of $root [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  # Buffers go in only with the parasitics estimated again after the moves
  estimate_parasitics -placement
  dict for {root loads} $loads_of {
    foreach group [::load_groups $loads 8] {
      insert_buffer -buffer_cell sg13g2_buf_16 -net $root -load_pins [lmap load $group {lindex $load 0}] \
        -location [::load_centre $group] -buffer_name clock_gate_feed -net_name clock_gate_feed_net
      incr feeds
    }
  }
  estimate_parasitics -placement
  puts [format "clock repair: %d clock gates on %d feed buffers from %d tree roots" \
    [dict size $::gate_roots] $feeds [dict size $loads_of]]
}
