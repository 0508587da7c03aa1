# Hold buffers by mode and corner, from the tree stage's hold logs and the ECO's databases

set run $::env(HOLD_COUNT_RUN)
set results $run/results/ihp-sg13g2/judith_bsf
set logs $run/logs/ihp-sg13g2/judith_bsf/base

# Tree stage, one session a mode and corner
set table {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    set log $logs/4_2_hold_${mode}_$corner.log
    if {![file exists $log]} {
      puts "ERROR: no log $log"
      exit 1
    }
    set text [read [set channel [open $log]]]
    close $channel
    set count 0
    if {![regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $text -> count]
        && ![regexp {RSZ-0033\] No hold violations found} $text]} {
      puts "ERROR: $log reports no hold repair result"
      exit 1
    }
    lappend table [list tree $mode $corner $count]
  }
}

# Hold cells of one database
proc hold_cells {odb} {
  if {![file exists $odb]} {
    puts "ERROR: no database $odb"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set names {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[regexp {^(.*/)?hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  odb::dbDatabase_destroy $db
  return $names
}

# ECO rounds, each a fast session and then a slow one; a round's count is
# the hold cells its session's database adds to the one before
set previous [hold_cells $results/eco/eco_func_edit.odb]
set start [llength $previous]
foreach {round mode} {func func shift shift setup func} {
  set fast [hold_cells $results/eco/${round}_hold_fast.odb]
  set slow_odb [dict get {func eco_func shift eco_shift setup eco_setup} $round]
  set slow [hold_cells $results/eco/$slow_odb.odb]
  lappend table [list "eco $round" $mode fast [llength [lmap name $fast {expr {$name in $previous ? [continue] : $name}}]]]
  lappend table [list "eco $round" $mode slow [llength [lmap name $slow {expr {$name in $fast ? [continue] : $name}}]]]
  set previous $slow
}
# The last round's shift session at the fast corner
set last [hold_cells $results/eco/6_1_fill.odb]
lappend table [list "eco setup" shift fast [llength [lmap name $last {expr {$name in $previous ? [continue] : $name}}]]]
set final [llength [hold_cells $results/eco/6_final.odb]]

puts [format "%-10s %-6s %-6s %6s" stage mode corner added]
foreach row $table {
  puts [format "%-10s %-6s %-6s %6d" {*}$row]
}
puts "hold cells after the tree stage and routing: $start"
puts "hold cells in the final database: $final"
