# Stripe buffer SRAMs and their keep-outs

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set site_width 0.48
set row_height 3.78

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# SRAMs by group and row parity
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  if {![regexp {u_group([0-3])\W.*(even|odd)} [$inst getName] -> group parity]} {
    error "SRAM [$inst getName] does not name its group and row parity"
  }
  dict set srams $group $parity $inst
  set sram_width [expr {[[$inst getMaster] getWidth] / $dbu}]
  set sram_height [expr {[[$inst getMaster] getHeight] / $dbu}]
}
if {[llength [dict keys $srams]] != 4 || [llength [concat {*}[dict values $srams]]] != 16} {
  error "expected the eight SRAMs of four groups, found [dict size $srams] groups"
}

# Columns and rows
# Groups 0 and 2 take the west column of SRAMs, groups 1 and 3 the east.
# Each pair has its even SRAM in R0 above its channel and its odd SRAM
# mirrored below it, so both face their pins into the channel.
set halo 40.0
set channel [expr {32 * $row_height}]
set input_column 200.16
set column_x(0) [snap_down [expr {$core_left + $input_column + $halo}] $core_left $site_width]
set column_x(1) [snap_down [expr {$column_x(0) + $sram_width + 2.0 * $halo}] $core_left $site_width]
set even_y(0) [snap_down [expr {$core_top - $halo - $sram_height}] $core_bottom $row_height]
set odd_y(0) [expr {$even_y(0) - $channel - $sram_height}]
set even_y(1) [snap_down [expr {$odd_y(0) - $halo - $sram_height}] $core_bottom $row_height]
set odd_y(1) [expr {$even_y(1) - $channel - $sram_height}]

proc keep_out {x1 y1 x2 y2} {
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

dict for {group pair} $srams {
  set x $column_x([expr {$group % 2}])
  set row [expr {$group / 2}]
  set even [dict get $pair even]
  set odd [dict get $pair odd]
  place_macro -macro_name [$even getName] -location [list $x $even_y($row)] -orientation R0 -exact
  place_macro -macro_name [$odd getName] -location [list $x $odd_y($row)] -orientation MX -exact
  $even setPlacementStatus LOCKED
  $odd setPlacementStatus LOCKED

  set left [expr {$x - $halo}]
  set right [expr {$x + $sram_width}]
  set even_top [expr {$even_y($row) + $sram_height}]
  set odd_top [expr {$odd_y($row) + $sram_height}]

  # Sides of both SRAMs
  keep_out $left $even_y($row) $x $even_top
  keep_out $right $even_y($row) [expr {$right + $halo}] $even_top
  keep_out $left $odd_y($row) $x $odd_top
  keep_out $right $odd_y($row) [expr {$right + $halo}] $odd_top

  # Behind the backs, to the core edge or the next pair
  keep_out $left $even_top [expr {$right + $halo}] [expr {$even_top + $halo}]
  keep_out $left [expr {$odd_y($row) - $halo}] [expr {$right + $halo}] $odd_y($row)

  # One row along each pin edge, for pin access from the channel
  keep_out $x [expr {$even_y($row) - $row_height}] $right $even_y($row)
  keep_out $x $odd_top $right [expr {$odd_top + $row_height}]
}
