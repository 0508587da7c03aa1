# One ECO session on the routed database, in one mode's constraints
#
# A round's edits and its setup, slew and capacitance repair run with both
# corners loaded. Its hold repair runs afterwards in sessions of one corner
# each (ECO_CORNER), fast then slow, where each divided clock carries its own
# corner's latency. Every session routes the cells it adds.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corner_session.tcl

# Constraints of the round's mode
# Functional repair never sees shift, where every register runs on scan_clk:
# the divided trees then lack the dividers' delay, and the pclk crossings,
# which have no hold check in func, have one. Setup in shift has tens of
# nanoseconds to spare, and the functional paths that get delay in a shift
# round are those crossings and the packer capture, with wide setup margins.
set mode $::env(ECO_MODE)
set corner [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : ""}]
if {$mode ni {func shift setup edges}} {
  error "eco: unknown mode '$mode'"
}
if {$corner ni {"" slow fast}} {
  error "eco: unknown corner '$corner'"
}
if {$corner eq "" && $mode eq "shift"} {
  error "eco: the shift round only repairs hold, one corner a session"
}
if {$corner ne "" && $mode eq "edges"} {
  error "eco: the clock edge session reads both corners"
}
# Hold repair and the last round see scan_en held low, as sign-off does, so
# that no shift path gets delay under the functional clocks
if {$mode eq "setup" || ($mode eq "func" && $corner ne "")} {
  set ::env(SIGNOFF_MODE) func
}
set sdc_mode [expr {$mode eq "shift" ? "shift" : "func"}]
set corners [expr {$corner eq "" ? {slow fast} : [list $corner]}]
set spef_files [dict create]
foreach spef_corner $corners {
  dict set spef_files $spef_corner $::env(ECO_SPEF_[string toupper $spef_corner])
}
::read_corner_design $corners $::env(ECO_INPUT) $sdc_mode $spef_files
source $flow_dir/fastroute.tcl
puts "eco: $mode round, [expr {$corner eq "" ? "edits with both corners" : "hold repair at the $corner corner alone"}]"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Hold margins
# The tree stage repairs hold to a margin of zero, and release 4.0's routed
# database came out with one functional and seven shift hold misses (run
# r31, with 31 link outputs in shift). At 0.05 ns (functional) and 0.10 ns
# (shift) the ECO then delayed every path that the tree stage had left
# between zero and the margin: 220 and 377 endpoints at the fast corner, 573
# of release 4.0's 809 hold cells. A margin of 0.02 ns keeps the routing of
# each session's own cells from undoing its repair. The shift mode's extra
# margin was for the last round, whose setup repair sees only the functional
# constraints (r10 trial 2: one shift path from 0.10 to -0.002 ns); the last
# round now ends with a shift session of its own at the fast corner.
set hold_margin 0.02
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
remove_fillers

# Setup repair. Buffering builds each net's tree from its global route, and
# on a routed database a net that an earlier session routed again can have
# an incomplete one: t3's slow hold session stopped with RSZ-0074 on a packer
# net. The repair then goes on with sizing, pin swaps and buffer removal only.
proc ::eco_repair_setup {args} {
  if {[catch {repair_timing -setup {*}$args -verbose} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "eco: setup repair without buffering after: $message"
    repair_timing -setup {*}$args -skip_buffering -skip_gate_cloning -verbose
  }
}

# Clock net names
source $flow_dir/clock_repair.tcl
::rename_clashing_nets

# A cell counts as changed when its master, place or pin connections change;
# timing repair swaps the pins of some gates without moving them
proc ::cell_state {inst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend connections [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $connections]
}
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [::cell_state $inst]
}
global_route -start_incremental

# A cell put ahead of a branch root is legalized at once, every other cell
# held, and the nets at its pins are estimated from their pins' places as
# two-pin clock nets (flow/clock_rc.tcl): the extraction read in has no
# wire for a new net, and a weak delay cell driving a root buffer over a
# wire of some tens of microns is 0.06 ns slower than with none.
proc ::place_trim_cell {inst} {
  set held {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend held $other
    }
  }
  detailed_placement
  foreach other $held {
    $other setPlacementStatus PLACED
  }
  ::estimate_trim_nets $inst
  sta::delays_invalid
}
# A change of the cell's master drops those estimates, and the change has
# already marked the delays around the cell for the next timing update
proc ::estimate_trim_nets {inst} {
  set_wire_rc -clock -resistance 0.75e-3 -capacitance 1.75e-4
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}

# Clock trim
# ECO_CLOCK_TRIM pairs a branch with the delay that the project's clock
# check found missing at the slow corner: on the routed database for the
# functional round, and on the shift round's database for the last round,
# which is asked for a trim only where the first left a domain outside its
# window. One cell goes ahead of the branch root, the one whose delay comes
# closest; its delay is the same in either mode. A negative trim is a branch
# that the routed wires made later than the tree stage's estimate: the pad
# cells that the tree stage put ahead of its root, and a cell that an
# earlier trim put there (up to three, nearest the root first), take the
# delay cells or buffers whose combination takes out the delay nearest the
# trim. The clock check asks a trim only of a branch outside its
# insertion window, and asks for CLOCK_TRIM_INSIDE (0.04 ns, the Makefile's,
# which the check takes too) more than the window needs: a choice that leaves
# the branch outside the window does not count.
set edits [expr {$corner eq ""}]
set trim_inside [expr {[info exists ::env(CLOCK_TRIM_INSIDE)] ? $::env(CLOCK_TRIM_INSIDE) : 0.04}]
dict for {branch trim} [expr {$edits && $mode in {func setup} && [info exists ::env(ECO_CLOCK_TRIM)] ? $::env(ECO_CLOCK_TRIM) : {}}] {
  if {$trim <= -0.01} {
    lassign [::branch_root $branch] root_pin before pads
    set root_vertex [lindex [$root_pin vertices] 0]
    if {![llength $pads]} {
      error "eco: $branch is [format %.3f [expr {-$trim}]] ns late and has no pad cell ahead of its root"
    }
    # Every choice of cell for up to three pads nearest the root, the
    # original cells among them
    set pads [lrange $pads 0 2]
    set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
    set originals {}
    foreach inst $pads {
      lappend originals [[$inst getMaster] getName]
    }
    set choices [list {}]
    foreach inst $pads {
      set longer {}
      foreach choice $choices {
        foreach cell $cells {
          lappend longer [concat $choice [list $cell]]
        }
      }
      set choices $longer
    }
    set best_error [expr {abs($trim)}]
    set best ""
    foreach choice $choices {
      if {$choice eq $originals} {
        continue
      }
      foreach inst $pads cell $choice {
        $inst swapMaster [[ord::get_db] findMaster $cell]
      }
      sta::find_timing 0
      set delay [expr {([[sta::vertex_worst_arrival_path_rf $root_vertex rise max] arrival] - $before) * 1e9}]
      if {$delay <= $trim + $trim_inside && abs($delay - $trim) < $best_error} {
        set best_error [expr {abs($delay - $trim)}]
        set best [list $choice $delay]
      }
    }
    foreach inst $pads cell $originals {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    # Swaps alone step coarsely: t5's clk_f leaves had two sg13g2_dlygate4sd3_1
    # pads, 0.155 ns late, where the nearest swap takes out 0.33 ns. Unless a
    # swap comes within 0.03 ns, the swaps are tried again with one cell more
    # ahead of the root, as a positive trim places it.
    set extra ""
    if {$best_error > 0.03} {
      lassign [[$block findInst [get_full_name [get_cells -of_objects $root_pin]]] getLocation] x y
      set trim_cell [insert_buffer -buffer_cell sg13g2_buf_1 -net [get_full_name [get_nets -of_objects $root_pin]] \
        -load_pins $root_pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${branch}_trim]
      set extra_inst [$block findInst [get_full_name $trim_cell]]
      ::place_trim_cell $extra_inst
      set extra_best ""
      foreach choice $choices {
        foreach inst $pads cell $choice {
          $inst swapMaster [[ord::get_db] findMaster $cell]
        }
        foreach extra_cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1} {
          $extra_inst swapMaster [[ord::get_db] findMaster $extra_cell]
          ::estimate_trim_nets $extra_inst
          sta::find_timing 0
          set delay [expr {([[sta::vertex_worst_arrival_path_rf $root_vertex rise max] arrival] - $before) * 1e9}]
          if {$delay <= $trim + $trim_inside && abs($delay - $trim) < $best_error} {
            set best_error [expr {abs($delay - $trim)}]
            set best [list $choice $delay]
            set extra_best $extra_cell
          }
        }
      }
      foreach inst $pads cell $originals {
        $inst swapMaster [[ord::get_db] findMaster $cell]
      }
      if {$extra_best ne ""} {
        $extra_inst swapMaster [[ord::get_db] findMaster $extra_best]
        ::estimate_trim_nets $extra_inst
        set extra " and $extra_best ahead of the root"
      } else {
        # Not needed: the root takes its clock from the cell's input again
        set root_iterm [sta::sta_to_db_pin $root_pin]
        set input_net [[$extra_inst findITerm A] getNet]
        set output_net [[$extra_inst findITerm X] getNet]
        $root_iterm disconnect
        $root_iterm connect $input_net
        odb::dbInst_destroy $extra_inst
        odb::dbNet_destroy $output_net
        est::estimate_parasitic_net [get_nets [$input_net getName]]
        sta::delays_invalid
      }
    }
    if {$best eq ""} {
      puts [format "eco: %s not trimmed (asked %.3f, no pad swap comes nearer)" $branch $trim]
      continue
    }
    lassign $best choice delay
    set changes {}
    foreach inst $pads cell $choice original $originals {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      if {$cell ne $original} {
        lappend changes "[$inst getName] from $original to $cell"
      }
    }
    if {$extra ne ""} {
      ::estimate_trim_nets $extra_inst
    }
    puts [format "eco: %s trimmed by %.3f ns, %s%s (asked %.3f)" $branch $delay [join $changes ", "] $extra $trim]
    continue
  }
  if {$trim < 0.01} {
    puts [format "eco: %s not trimmed (asked %.3f)" $branch $trim]
    continue
  }
  lassign [::branch_root $branch] root_pin before
  set root_vertex [lindex [$root_pin vertices] 0]
  lassign [[$block findInst [get_full_name [get_cells -of_objects $root_pin]]] getLocation] x y
  set trim_cell [insert_buffer -buffer_cell sg13g2_buf_1 -net [get_full_name [get_nets -of_objects $root_pin]] \
    -load_pins $root_pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${branch}_trim]
  set inst [$block findInst [get_full_name $trim_cell]]
  ::place_trim_cell $inst
  # The cell nearest the trim of those that bring the branch into its
  # window, or the longest if none does
  set best_error 1.0
  set best_cell ""
  set longest_delay -1.0
  foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    ::estimate_trim_nets $inst
    sta::find_timing 0
    set delay [expr {([[sta::vertex_worst_arrival_path_rf $root_vertex rise max] arrival] - $before) * 1e9}]
    if {$delay >= $trim - $trim_inside && abs($delay - $trim) < $best_error} {
      set best_error [expr {abs($delay - $trim)}]
      set best_cell $cell
      set best_delay $delay
    }
    if {$delay > $longest_delay} {
      set longest_cell $cell
      set longest_delay $delay
    }
  }
  if {$best_cell eq ""} {
    set best_cell $longest_cell
    set best_delay $longest_delay
  }
  $inst swapMaster [[ord::get_db] findMaster $best_cell]
  ::estimate_trim_nets $inst
  puts [format "eco: %s trimmed by %.3f ns with %s (asked %.3f)" $branch $best_delay $best_cell $trim]
}

# Clock leaves far from their registers
# A leaf buffer that was placed at its driver can sit hundreds of microns
# from the registers it clocks, and their clock pins then see a slow edge.
# It moves to the middle of its loads.
foreach inst [expr {$edits && $mode ne "edges" ? [$block getInsts] : {}}] {
  if {![string match *clk_*_leaf_pad* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_4"} {
    continue
  }
  set loads [lsearch -all -inline -not [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
  # SRAM clock leaves stay: the keep-outs around the macros leave no room
  # nearer their pins
  set macro_loads 0
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    incr macro_loads [[[$iterm getInst] getMaster] isBlock]
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  if {$macro_loads} {
    continue
  }
  set center_x [expr {$sum_x / [llength $loads]}]
  set center_y [expr {$sum_y / [llength $loads]}]
  lassign [$inst getLocation] x y
  if {hypot($center_x - $x, $center_y - $y) > 100.0 * $dbu} {
    $inst setLocation $center_x $center_y
    puts "eco: [$inst getName] moved [format %.0f [expr {hypot($center_x - $x, $center_y - $y) / $dbu}]] um to its loads"
  }
}

# Register clock pins with a slow edge
# A register hung on an upper tree level far from its driver sees the slope
# of the whole wire (r08: 0.191 ns at the slow corner, 154 ps at typical
# against the specification's 150). A buffer beside the register takes it
# over. Halfway along was not enough: in trial t5 u_buffer/error_fraction[0]
# lay some 620 um from its driver, its buffer 310 um from it, and the pin
# still saw 181 ps at typical. Sign-off limits clock slew at the typical
# corner only, and on r31's routed database a register clock pin's slew there
# was 0.79 of the slow corner's (0.179 against 0.226 ns on the worst pin), so
# the specification's 150 ps is 0.190 ns at the slow corner. Pins over
# 0.175 ns (138 ps at typical) get their buffer. Each buffer moves its
# register's clock after the tree stage's hold repair: at 0.13 ns, r31's ECO
# buffered 73 pins where 8 broke the limit.
# The spare flops have no timing path, and the tree builder takes them for no
# sink (CTS-0179): each stays on the clock net it was hung on before the
# tree, which the tree can make an upper level. The ECO's last session
# (edges) takes this pass alone on the database of the rounds, with the spare
# flops' clock pins as well (r34: spare_1_5_sdfrbpq/CLK at 156.79 ps at
# typical on an upper level of clk_h, which the first round had not taken).
if {$edits && $mode in {func edges}} {
  set clock_pins [dict create]
  set spare_clock_pins [expr {$mode eq "edges" ? [get_pins -quiet spare_*/CLK] : {}}]
  foreach pin [concat [all_registers -clock_pins] $spare_clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set slow_clock_pins {}
  dict for {name pin} $clock_pins {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 0.175} {
      lappend slow_clock_pins $pin
    }
  }
  foreach pin $slow_clock_pins {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_edge
    puts "eco: [get_full_name $pin] behind a clock buffer beside it, driven from [get_full_name $driver]"
  }
}

# Clock fanout
if {$edits && $mode eq "func"} {
  ::split_clock_fanout 8
}

# Slew, capacitance, setup and hold
# The flow's own SPEF is nominal, and sign-off's slow corner has 12% more
# capacitance, so setup is repaired with a margin. Nets routed again after
# the repair come out a little longer, so slew and capacitance keep 10%
# (r10 trial 2: one pin at 305.5 fF against 300 after the rounds).
if {$edits && $mode eq "func"} {
  source $flow_dir/electrical.tcl
  ::buffer_long_nets
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  ::eco_repair_setup -setup_margin 0.15
}
if {$edits && $mode eq "setup"} {
  source $flow_dir/electrical.tcl
  ::buffer_long_nets
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}
# Hold buffers on setup misses
# The two-corner view over-delays hold into the divided clocks at the fast
# corner (r08: 0.56 ns of hold buffer in a path 0.084 ns short of setup,
# whose hold slack was 0.815 ns at the fast corner alone). On a path that
# misses setup, a hold buffer goes where every path through it keeps a
# margin above its delay: at the slow corner as timed here, and at the fast
# corner by the list of hold slack taken there alone (ECO_HOLD_ENDPOINTS,
# hold_endpoints.tcl), for every endpoint behind the buffer.
if {$edits && $mode eq "setup"} {
  set fast_alone [dict create]
  set file [open $::env(ECO_HOLD_ENDPOINTS)]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "eco: unreadable hold endpoint line '$line'"
    }
    dict set fast_alone [lindex $line 0] [lindex $line 1]
  }
  close $file
  set hold_buffers {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[string first / $name] < 0} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[regexp {(^|/)hold[0-9]+$} $cell] && [get_property $pin direction] eq "output" && $cell ni $hold_buffers} {
        lappend hold_buffers $cell
      }
    }
  }
  # Hold binds at the fast corner, where the buffer's delay is its least;
  # the hold sessions after this one put back any delay that a path then lacks
  set removed {}
  foreach name $hold_buffers {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set slack 1.0
    foreach path_end [find_timing_paths -through $output -path_delay min -scenes slow -group_path_count 1] {
      set slack [expr {min($slack, [$path_end slack] * 1e9)}]
    }
    # The list holds every endpoint under 0.5 ns
    foreach path_end [find_timing_paths -through $output -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
      set endpoint [get_full_name [$path_end pin]]
      set slack [expr {min($slack, [dict exists $fast_alone $endpoint] ? [dict get $fast_alone $endpoint] : 0.5)}]
    }
    set delay 0.0
    foreach edge [get_timing_edges -of_objects [get_cells $name]] {
      set delay [expr {max($delay, [get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    }
    if {$slack > $delay + 0.1} {
      lappend removed $name
      puts [format "eco: hold buffer %s removed, hold slack through it %.3f ns" $name $slack]
    } else {
      puts [format "eco: hold buffer %s kept, hold slack through it %.3f ns" $name $slack]
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  ::eco_repair_setup -setup_margin 0.1
}

# Hold, at this session's corner alone
# Hold delay added in the fast corner's session could not see setup at the
# slow corner, so the slow corner's session repairs any setup miss first.
if {!$edits} {
  if {$corner eq "slow" && [sta::worst_slack -max] < 0.0} {
    ::eco_repair_setup -setup_margin 0.0
  }
  # An endpoint below zero against the extraction read in takes a delay cell
  # beside its pin, on that pin alone, before the repair: repair_timing can
  # leave one in every session (RSZ-0064), or count it as met once it has
  # taken the wire off its net, which the extraction of the routed result
  # then finds below zero again
  foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set slack [expr {[$path_end slack] * 1e9}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name hold_pin -net_name hold_pin_net
    puts [format "eco: %s at %.3f ns hold slack takes a delay cell beside it" [get_full_name $pin] $slack]
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
}
report_worst_slack -max
report_worst_slack -min
report_tns -min

# An SRAM pin or a gate that an SRAM output drives, which this session's edits
# left without an antenna diode beside it, gets one (flow/macro_diodes.tcl);
# the diodes are new cells, which the legalization and routing below take up
source $flow_dir/macro_diodes.tcl
::macro_diodes

# New, resized and moved cells are legalized, every other cell stays where it is
set changed_cells {}
set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name] || [dict get $old_cells $name] ne [::cell_state $inst]} {
    lappend changed_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_cells $inst
  }
}
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
# A pin that legalization left without a diode of its own within reach gets
# one more, legalized with every other cell held (up to three rounds)
lappend changed_cells {*}[::macro_diodes_complete]

# Nets of those cells are routed again
set changed_nets {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# A net that the repair left without a wire, though no cell of it changed
# (a buffer that the repair tried and took out again), is routed again too:
# a pin of it is connected again, so that incremental routing takes it up
set wireless {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"
      || [$net getITermCount] + [$net getBTermCount] < 2 || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  lappend wireless [$net getName]
}
puts "eco: [llength $changed_cells] new, resized or moved cells, [dict size $changed_nets] nets routed again,\
  [llength $wireless] nets without a wire routed again: [lrange $wireless 0 9]"
global_route -end_incremental
if {[llength $changed_cells] || [llength $wireless]} {
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
}
# Routing round the diodes can break the rule on another net (r07: one hold
# buffer's input at a ratio of 1,013 after a single repair)
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
}
# A net the three rounds leave (t3's shift round: one net through every
# round) gets two more with a 20% ratio margin, more iterations and
# congestion allowed. What remains after the split below is left to
# sign-off's antenna check, which judges the final database, so that later
# sessions still run.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 20 -iterations 5 -allow_congestion
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
}
# A pin that the diodes do not reach is split from its wire by a buffer
# (flow/antenna_split.tcl); on t3's shift round this cleared the last one
if {[check_antennas]} {
  source $flow_dir/antenna_split.tcl
  if {[::antenna_split $::env(ECO_REPORTS)/antenna_left.rpt]} {
    detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
  }
}
if {[check_antennas]} {
  puts "eco: WARNING antenna violations remain after five repairs and a split; sign-off's antenna check judges them"
}

# Every net with two or more pins has a route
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
  error "eco: [llength $unrouted] nets without a route, [lrange $unrouted 0 9]"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
