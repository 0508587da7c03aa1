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
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_buf_16"] -filter "direction == output"] {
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
