# Leaf balancing and insertion delay of each clock branch

# Clock latency of a register clock pin at the slow corner, from the clk_f port
proc ::clock_latency {pin} {
  sta::find_timing 0
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set arrival [expr {[$path arrival] * 1e9}]
  # A register behind a clock inverter is clocked by the falling edge
  if {[regexp {\S+ (\S+) v } [$path tag] -> clock]} {
    set arrival [expr {$arrival - [get_property [get_clocks $clock] period] / 2.0}]
  }
  return $arrival
}

proc ::latency_range {pins} {
  set latencies {}
  foreach pin $pins {
    lappend latencies [::clock_latency $pin]
  }
  set sorted [lsort -real $latencies]
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
}

# Delay cells ahead of one load pin, until the pins' latency reaches the target
# The chain starts with the longest delay cell that fits and ends with the
# cell that comes closest. Which latency counts is given by index (0 least,
# 2 mean).
proc ::pad_branch {label pins load_pin target index} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tolerance 0.02
  set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  set start [lindex [::latency_range $pins] $index]
  set latency $start
  set count 0
  while {$target - $latency > $tolerance && $count < 20} {
    lassign [[$block findInst [file dirname $load_pin]] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set net [get_nets -of_objects [get_pins $load_pin]]
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -net [get_full_name $net] \
      -load_pins [get_pins $load_pin] -location $location -buffer_name ${label}_pad]
    set inst [$block findInst [get_full_name $buffer]]
    set best_cell ""
    set best_error [expr {$target - $latency}]
    foreach cell $cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set error [expr {abs($target - [lindex [::latency_range $pins] $index])}]
      if {$error < $best_error} {
        set best_cell $cell
        set best_error $error
      }
    }
    if {$best_cell eq ""} {
      remove_buffers [list [get_full_name $buffer]]
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $best_cell]
    set latency [lindex [::latency_range $pins] $index]
    set load_pin [get_full_name $buffer]/A
    incr count
  }
  return [list $start $latency $count]
}

# Register clock pins by the tree buffer that drives them, through a clock inverter
# Each cluster keeps the pins on its driver's net, which are the register
# clock pins and the inputs of clock inverters.
proc ::leaf_clusters {pins} {
  set clusters [dict create]
  foreach pin $pins {
    set load $pin
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[get_property [get_lib_cells -of_objects $driver] is_inverter]} {
      set load [get_pins -of_objects $driver -filter "direction == input"]
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
    }
    set key [get_full_name $driver]
    dict lappend clusters $key $pin
    lappend ::cluster_loads($key) [get_full_name $load]
  }
  return $clusters
}

# Delays of a leaf buffer and of each delay cell ahead of it, measured on one cluster
proc ::pad_delays {label pins loads location} {
  set block [ord::get_db_block]
  set before [lindex [::latency_range $pins] 0]
  set net [get_nets -of_objects [get_pins [lindex $loads 0]]]
  set leaf [get_full_name [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -load_pins [get_pins $loads] \
    -location $location -buffer_name ${label}_leaf_pad]]
  estimate_parasitics -placement
  set with_leaf [lindex [::latency_range $pins] 0]
  set delays [list sg13g2_buf_4 [expr {$with_leaf - $before}]]
  set probe [insert_buffer -buffer_cell sg13g2_buf_1 -net [get_full_name [get_nets -of_objects [get_pins $leaf/A]]] \
    -load_pins [get_pins $leaf/A] -buffer_name ${label}_leaf_pad]
  set inst [$block findInst [get_full_name $probe]]
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    lappend delays $cell [expr {[lindex [::latency_range $pins] 0] - $with_leaf}]
  }
  remove_buffers [list [get_full_name $probe]]
  return [list $delays $leaf]
}

# Late leaves set the window, and every earlier leaf is delayed into it
# An early cluster gets a leaf buffer of its own with a chain of delay cells
# ahead of it, chosen from their measured delays, so that timing is updated
# once a domain.
proc ::balance_leaves {label pins window} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  array unset ::cluster_loads
  set clusters [::leaf_clusters $pins]
  set least_of [dict create]
  set latest 0.0
  dict for {driver cluster} $clusters {
    lassign [::latency_range $cluster] least most
    dict set least_of $driver $least
    set latest [expr {max($latest, $most)}]
  }
  set floor [expr {$latest - $window}]
  set padded 0
  set cells 0
  set delays {}
  dict for {driver cluster} $clusters {
    set deficit [expr {$floor + 0.05 - [dict get $least_of $driver]}]
    if {$deficit < $::env(CLOCK_LEAF_MIN_PAD)} {
      continue
    }
    set loads [lsort -unique $::cluster_loads($driver)]
    # The leaf buffer and its delay cells go to the middle of the registers,
    # which can lie hundreds of microns from a driver that also feeds other
    # leaves
    set sum_x 0.0
    set sum_y 0.0
    # Pin positions, not cell origins, since an SRAM's origin is its corner
    foreach load $loads {
      lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] found load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
    }
    set center [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]]
    if {![llength $delays]} {
      lassign [::pad_delays $label $cluster $loads $center] delays leaf
    } else {
      set net [get_nets -of_objects [get_pins [lindex $loads 0]]]
      set leaf [get_full_name [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
        -load_pins [get_pins $loads] -location $center -buffer_name ${label}_leaf_pad]]
    }
    set deficit [expr {$deficit - [dict get $delays sg13g2_buf_4]}]
    incr cells
    set load_pin $leaf/A
    while {$deficit > 0.04} {
      set chosen ""
      foreach {cell delay} [lrange $delays 2 end] {
        if {$delay <= $deficit + 0.04} {
          set chosen $cell
          break
        }
      }
      if {$chosen eq ""} {
        break
      }
      set buffer [insert_buffer -buffer_cell $chosen -net [get_full_name [get_nets -of_objects [get_pins $load_pin]]] \
        -load_pins [get_pins $load_pin] -location $center -buffer_name ${label}_leaf_pad]
      set load_pin [get_full_name $buffer]/A
      set deficit [expr {$deficit - [dict get $delays $chosen]}]
      incr cells
    }
    incr padded
  }
  estimate_parasitics -placement
  lassign [::latency_range $pins] least most mean
  puts [format "clock leaves  %-14s %5d sinks in %4d leaves, %4d padded with %4d cells, latency %.3f to %.3f ns" \
    $label [llength $pins] [dict size $clusters] $padded $cells $least $most]
}

# Register clock pins by branch
set clk_f_leaf_pins {}
set capture_pins {}
foreach pin [all_registers -clock clk_f -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[string match u_clock/u_divider_* $cell]} {
    continue
  }
  if {[string match u_packer/captured_* $cell]} {
    lappend capture_pins $pin
  } else {
    lappend clk_f_leaf_pins $pin
  }
}

# The insertion target is the mean over the whole domain, so the leaf
# branch makes up for the later capture branch
set capture_target $::env(CLK_F_CAPTURE_INSERTION)
set leaf_target [expr {($::env(CLK_F_INSERTION) * ([llength $clk_f_leaf_pins] + [llength $capture_pins]) \
  - $capture_target * [llength $capture_pins]) / [llength $clk_f_leaf_pins]}]
set branches [list clk_f_leaf $clk_f_leaf_pins $leaf_target \
  clk_f_capture $capture_pins $capture_target \
  clk_h [all_registers -clock clk_h -clock_pins] $::env(DIVIDED_INSERTION) \
  clk_q [all_registers -clock clk_q -clock_pins] $::env(DIVIDED_INSERTION) \
  pclk [all_registers -clock pclk -clock_pins] $::env(PCLK_INSERTION)]

# Leaf balancing
# Leaves far from the root, or behind a macro, come late. The earlier ones
# get delay cells ahead of their leaf buffer, so the skew of a domain stays
# within the window. Skew is judged with the tree builder's own wire values,
# whose spread at the tree stage matched the routed skew of r19 (0.364
# against 0.367 ns on clk_h); the fitted values below serve the means.
set window $::env(CLOCK_LEAF_WINDOW)
estimate_parasitics -placement

# clk_h regions to one mean
# A region whose tree came out a level deeper, or behind a fanout split,
# would set the window for every leaf of the other regions (r22's trees: 255
# of 522 clk_h leaves padded). The earlier regions are padded ahead of their
# region buffer instead, a few cells for a whole region.
set region_pins [dict create]
sta::find_timing 0
foreach pin [all_registers -clock clk_h -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  foreach path_pin [$path pins] {
    if {[regexp {^(clk_h_region[0-9]+)/A$} [get_full_name $path_pin] -> region]} {
      dict lappend region_pins $region $pin
      break
    }
  }
}
set latest 0.0
dict for {region pins} $region_pins {
  set latest [expr {max($latest, [lindex [::latency_range $pins] 2])}]
}
dict for {region pins} $region_pins {
  lassign [::pad_branch clk_h_region $pins $region/A $latest 2] start end count
  puts [format "clock region  %-18s %5d sinks, mean latency %.3f -> %.3f ns with %d cells" $region [llength $pins] \
    $start $end $count]
}
foreach {branch pins target} $branches {
  ::balance_leaves $branch $pins $window
}

# Branch roots to the insertion targets
# The roots were named ahead of the tree, with a number appended. New cells
# have no wire parasitics until they are estimated again, so a second pass
# follows.
foreach pass {1 2} {
  ::estimate_clock_parasitics
  foreach {branch pins target} $branches {
    lassign [::branch_root $branch] root_pin arrival pads
    set load_pin [get_full_name $root_pin]
    if {[llength $pads]} {
      set load_pin [[lindex $pads end] getName]/A
    }
    lassign [::pad_branch $branch $pins $load_pin $target 2] start end count
    lassign [::latency_range $pins] least most mean
    puts [format "clock branch  %-14s %5d sinks, mean latency %.3f -> %.3f ns (target %.3f) with %d cells, %.3f to %.3f ns" \
      $branch [llength $pins] $start $end $target $count $least $most]
  }
}
::estimate_clock_parasitics
foreach {branch pins target} $branches {
  lassign [::latency_range $pins] least most mean
  puts [format "clock branch  %-14s %5d sinks, mean latency %.3f ns (target %.3f), %.3f to %.3f ns" \
    $branch [llength $pins] $mean $target $least $most]
}
