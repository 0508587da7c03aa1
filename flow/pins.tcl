# Pins by edge

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set third [expr {$die_width / 3.0}]
set middle [expr {$die_width / 2.0}]

# Bitmap on the west, link on the east
set_io_pin_constraint -pin_names [port_names {bm_data[*] bm_valid bm_ready bm_phase}] -region left:*
set_io_pin_constraint -pin_names [port_names {lnk_data[*] lnk_valid lnk_sof}] -region right:*

# South edge: stage and deflector under the estimator, clock, reset and
# test in the middle, APB and interrupt under the register file
set_io_pin_constraint -pin_names [port_names {stg_* dfl_*}] \
  -region bottom:0-[expr {$third - 20.0}]
set_io_pin_constraint -pin_names [port_names {rst_n phase_sync scan_*}] \
  -region bottom:[expr {$third + 20.0}]-[expr {2.0 * $third - 20.0}]
set_io_pin_constraint -pin_names [port_names {pclk presetn apb_* irq}] \
  -region bottom:[expr {2.0 * $third + 20.0}]-$die_width

# clk_f at the middle of the south edge, under the clock root
set_io_pin_constraint -pin_names [port_names clk_f] \
  -region bottom:[expr {$middle - 10.0}]-[expr {$middle + 10.0}]
