# Copy of a clock-tree database with a delay cell ahead of the largest clk_h leaf buffer
#
#   NEGATIVE_INPUT=4_cts.odb NEGATIVE_OUTPUT=copy.odb [NEGATIVE_LEAF_LOADS=PATTERN] \
#     openroad -exit -no_init tests/negative/delay_clock_leaf.tcl
#
# With NEGATIVE_LEAF_LOADS the leaf is the one with most loads whose names match the pattern.

read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(NEGATIVE_INPUT)
set block [ord::get_db_block]

proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# Leaf buffers below the clk_h mux
# A leaf drives at least one load that is not a tree cell.
set load_pattern *
if {[info exists ::env(NEGATIVE_LEAF_LOADS)]} {
  set load_pattern $::env(NEGATIVE_LEAF_LOADS)
}
set mux u_clock/u_mux_h/u_cell
set root [$block findInst $mux]
if {$root eq "NULL"} {
  puts "ERROR: no clock mux $mux"
  exit 1
}
set nets [list [[$root findITerm X] getNet]]
set sinks [dict create]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {$driver ne "" && [tree_cell $driver] && [string match $load_pattern [$inst getName]]} {
      dict incr sinks [$driver getName]
    }
  }
}
if {![dict size $sinks]} {
  puts "ERROR: no leaf buffer below $mux"
  exit 1
}
set leaf ""
set most 0
dict for {name count} $sinks {
  if {$count > $most} {
    set leaf $name
    set most $count
  }
}

# Delay cell at the leaf's input
# Its delay at the slow corner, about 0.67 ns, is more than the skew limit on
# its own, so the domain skew breaks wherever the leaf sits in the tree.
set leaf_inst [$block findInst $leaf]
set leaf_input [$leaf_inst findITerm A]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
lassign [$leaf_inst getLocation] x y
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list "$leaf/A"] \
  -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name negative_delay
set delay_inst [[[$leaf_input getNet] getFirstOutput] getInst]
puts "negative: [$delay_inst getName] ([[$delay_inst getMaster] getName]) ahead of leaf buffer $leaf,\
  which drives $most loads of clk_h[expr {$load_pattern eq "*" ? "" : " matching $load_pattern"}]"
write_db $::env(NEGATIVE_OUTPUT)
