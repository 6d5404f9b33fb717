# SRAM placement by columns, port 0 of every macro facing the spine

source $::env(FLOW_DIR)/layout.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# SRAM top edges go 0.8 um above a multiple of the 6.9 um global-routing cell,
# the offset at which their top-edge pins route on this kit.
proc top_on_grid {top} {
  return [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}

# rows: north macros hang below the north band, south macros stand on the south band
set north_height 0.0
set south_height 0.0
foreach column [macro_columns] {
  lassign $column north south
  set north_height [expr {max($north_height, [um [[[find_macro $north] getMaster] getHeight]])}]
  set south_height [expr {max($south_height, [um [[[find_macro $south] getMaster] getHeight]])}]
}
set north_spine_edge [expr {$core_top - $::env(NORTH_BAND_UM) - $north_height}]
set south_spine_edge [expr {$core_bottom + $::env(SOUTH_BAND_UM) + $south_height}]

# columns from the east edge, the last flush with the core
set site_width 0.46
set right $core_right
foreach column [lreverse [macro_columns]] {
  lassign $column north south
  set north_inst [find_macro $north]
  set south_inst [find_macro $south]
  set width [expr {max([um [[$north_inst getMaster] getWidth]], [um [[$south_inst getMaster] getWidth]])}]
  set left [expr {$core_left + floor(($right - $width - $core_left) / $site_width) * $site_width}]

  # north row, port 0 on the lower edge
  set height [um [[$north_inst getMaster] getHeight]]
  set top [top_on_grid [expr {$north_spine_edge + $height}]]
  place_sram $north_inst [expr {$right == $core_right ? $core_right - [um [[$north_inst getMaster] getWidth]] : $left}] \
    [expr {$top - $height}] R0

  # south row mirrored, port 0 on the upper edge
  set height [um [[$south_inst getMaster] getHeight]]
  set top [top_on_grid $south_spine_edge]
  place_sram $south_inst [expr {$right == $core_right ? $core_right - [um [[$south_inst getMaster] getWidth]] : $left}] \
    [expr {$top - $height}] MX

  set right [expr {$left - $::env(MACRO_CHANNEL_UM)}]
}
