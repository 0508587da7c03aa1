# Synthesis: the flow's own script, with each unit mapped against a delay
# target of its own.
#
# The flow gives ABC one delay target (-D, the clk_f period), but its area and
# speed scripts never read it, so mapping, buffering and sizing ignore every
# period. Here the Liberty mapping runs once for each group of units named in
# SYNTH_UNIT_PERIODS ("instance-pattern=target-in-ps" entries, the pattern
# matched against a unit's instance name under the top, its submodules
# included). With SYNTH_ABC_TARGET_SCRIPT set, that group is mapped with this
# script, in which {D} stands for the group's target; without it, with the
# flow's script and the target as -D. Every module that no entry names is
# mapped as the flow maps it. Everything else is the flow's synth.tcl,
# unchanged.
#
# This procedure is defined before the flow imports Yosys's commands, so the
# import keeps it in place of the abc command (Yosys skips a command name
# that already exists) and the flow's "log_cmd abc" calls it.

proc abc {args} {
  set default_period ""
  set index [lsearch -exact $args -D]
  if {$index >= 0} {
    set default_period [lindex $args [expr {$index + 1}]]
    set args [lreplace $args $index [expr {$index + 1}]]
  }
  if {$default_period eq ""} {
    error "synth.tcl: the flow gave abc no delay target"
  }
  set top $::env(DESIGN_NAME)
  set modules {}
  foreach name [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
    set name [string trim $name]
    # The design's modules: the top and the kept modules below it, named
    # module$top.instance.path; cells and macros are left out
    if {$name eq $top || [string first "\$$top." $name] >= 0} {
      lappend modules $name
    }
  }
  # The targeted script's template, read once for every group
  set template_text ""
  if {[info exists ::env(SYNTH_ABC_TARGET_SCRIPT)] && $::env(SYNTH_ABC_TARGET_SCRIPT) ne ""} {
    set template [open $::env(SYNTH_ABC_TARGET_SCRIPT) r]
    set template_text [read $template]
    close $template
  }
  set assigned {}
  set entries [expr {[info exists ::env(SYNTH_UNIT_PERIODS)] ? $::env(SYNTH_UNIT_PERIODS) : ""}]
  foreach entry $entries {
    if {![regexp {^([^=]+)=([0-9]+)$} $entry -> pattern period]} {
      error "synth.tcl: SYNTH_UNIT_PERIODS entry '$entry' is not instance-pattern=period"
    }
    set group {}
    foreach name $modules {
      if {[regexp "^\[^\$\]+\\\$[string map {. \\.} $top]\\.(.*)\$" $name -> path]
          && ([string match $pattern $path] || [string match "$pattern.*" $path])
          && [lsearch -exact $assigned $name] < 0} {
        lappend group $name
        lappend assigned $name
      }
    }
    if {[llength $group] == 0} {
      error "synth.tcl: SYNTH_UNIT_PERIODS entry '$entry' matches no module"
    }
    puts "synth.tcl: mapping [llength $group] modules of $pattern at $period ps"
    set group_args $args
    if {$template_text ne ""} {
      set text [string map [list "{D}" $period] $template_text]
      set script_file $::env(OBJECTS_DIR)/abc_target_$period.script
      set out [open $script_file w]
      puts -nonewline $out $text
      close $out
      set index [lsearch -exact $group_args -script]
      if {$index < 0} {
        error "synth.tcl: the flow gave abc no script"
      }
      set group_args [lreplace $group_args [expr {$index + 1}] [expr {$index + 1}] $script_file]
    }
    yosys abc {*}$group_args -D $period {*}$group
  }
  set rest {}
  foreach name $modules {
    if {[lsearch -exact $assigned $name] < 0} {
      lappend rest $name
    }
  }
  if {[llength $rest] > 0} {
    puts "synth.tcl: mapping [llength $rest] other modules at $default_period ps"
    yosys abc {*}$args -D $default_period {*}$rest
  }
}

# Yosys's generic ABC pass, which synth runs in its fine stage, begins with
# SAT sweeping (&fraig -x), and on the estimator's products that step alone
# takes about an hour. With SYNTH_GENERIC_ABC_SCRIPT set, the fine stage runs
# without that pass, the pass runs with the given script in its place, and
# synth's own steps follow as before (opt -fast, then the check stage).
# Defined before the import, like abc above.
proc synth {args} {
  set index [lsearch -exact $args -run]
  if {$index < 0 || [lindex $args [expr {$index + 1}]] ne "fine:"
      || ![info exists ::env(SYNTH_GENERIC_ABC_SCRIPT)] || $::env(SYNTH_GENERIC_ABC_SCRIPT) eq ""} {
    yosys synth {*}$args
    return
  }
  if {[lsearch -exact $args -noabc] >= 0} {
    error "synth.tcl: SYNTH_GENERIC_ABC_SCRIPT is set but synthesis runs without the generic pass (-noabc)"
  }
  yosys synth {*}[lreplace $args [expr {$index + 1}] [expr {$index + 1}] fine:check] -noabc
  puts "synth.tcl: generic ABC pass with $::env(SYNTH_GENERIC_ABC_SCRIPT)"
  yosys abc -script $::env(SYNTH_GENERIC_ABC_SCRIPT)
  yosys opt -fast
  yosys synth {*}[lreplace $args [expr {$index + 1}] [expr {$index + 1}] check:]
}

source $::env(SCRIPTS_DIR)/synth.tcl
