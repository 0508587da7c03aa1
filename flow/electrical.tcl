# Nets over the slew or capacitance limit after extraction
# repair_design estimates wires from placement, so it misses nets that routing
# took round obstacles (r07: 304 and 363 fF, and SRAM outputs at 70 fF against
# 64). Each such net gets a buffer beside its driver, which then drives only a
# short wire.
proc ::buffer_long_nets {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators}
  set nets [dict create]
  # A violator line that does not parse, or names no pin or port, stops the ECO
  foreach line [split $report "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      error "electrical: violator line not understood: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "electrical: violator $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  # SRAM outputs within 15% of their limit
  # Sign-off read r22's u_group2 odd B_DOUT[15] at 64.85 fF against the
  # Liberty's 64, while report_check_types here flagged nothing, though
  # report_net gives the same 64.8 fF. Each SRAM output's load is therefore
  # read from report_net and held to 85% of 64 fF.
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
      -filter "direction == output"] {
    # Unused outputs (port A's read data) have no net
    if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    tee -variable text -quiet [list report_net -digits 4 [get_full_name $net]]
    if {![regexp {Total capacitance: *[0-9.eE+-]+-([0-9.eE+-]+)} $text -> total]} {
      error "electrical: no total capacitance in report_net of [get_full_name $net]"
    }
    if {$total > 0.85 * 0.064} {
      dict set nets [get_full_name $net] $net
    }
  }
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || ![llength $loads]} {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name electrical
    puts "electrical: $name, [llength $loads] loads behind a buffer at its driver [get_full_name $driver]"
  }
}
