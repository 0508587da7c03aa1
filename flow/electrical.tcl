# Nets over the slew or capacitance limit after extraction
# repair_design estimates wires from placement, so it misses nets that routing
# took round obstacles (r07: 304 and 363 fF, and SRAM outputs at 70 fF against
# 64). Each such net gets a buffer beside its driver, which then drives only a
# short wire.
proc ::buffer_long_nets {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # Sign-off read one SRAM output at 64.85 fF against its 64 fF after r22's
  # ECO, where this session read it under 57.6, so the SRAM outputs are held
  # to 85% of their limit here
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
      -filter "direction == output"] {
    sta::set_pin_capacitance_limit $pin max [expr {0.85 * 64e-15}]
  }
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
