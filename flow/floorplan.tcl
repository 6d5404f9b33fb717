# Core outline from the synthesized netlist

source $::env(FLOW_DIR)/layout.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# synthesized areas
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set name [$master getName]
  if {[string match sky130_fd_sc_hd__*df* $name] && ![string match sky130_fd_sc_hd__sdf* $name]} {
    incr flops
  }
}

# growth after synthesis
# Every flop becomes a scan flop, and the clock tree and timing repair are
# allowed 12% of the synthesized cell area.
set scan_growth [expr {$flops * ([master_area [$db findMaster sky130_fd_sc_hd__sdfxtp_1]] \
  - [master_area [$db findMaster sky130_fd_sc_hd__dfxtp_1]])}]
set routed_cells [expr {($cell_area + $scan_growth) * 1.12}]

# Taps take one site in every tap pitch of each row, on the area that macros leave.
set utilization 0.46
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {double([$tap_master getWidth]) / $dbu / (2 * $::env(TAP_DISTANCE))}]
set core_area [expr {($routed_cells + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]

# outline, 1.6:1 east-west, never smaller than the macro columns and bands
set columns_width [expr {$::env(WEST_ZONE_UM) + 3 * $::env(MACRO_CHANNEL_UM)}]
set north_height 0.0
set south_height 0.0
foreach column [macro_columns] {
  lassign $column north south
  set north_master [[find_macro $north] getMaster]
  set south_master [[find_macro $south] getMaster]
  set columns_width [expr {$columns_width + max([um [$north_master getWidth]], [um [$south_master getWidth]])}]
  set north_height [expr {max($north_height, [um [$north_master getHeight]])}]
  set south_height [expr {max($south_height, [um [$south_master getHeight]])}]
}
set minimum_height [expr {$::env(NORTH_BAND_UM) + $north_height + $::env(SPINE_MINIMUM_UM) + $south_height + $::env(SOUTH_BAND_UM)}]

set core_width [expr {max(sqrt($core_area * 1.6), $columns_width)}]
set core_height [expr {max($core_area / $core_width, $minimum_height)}]

# The outline froze with the RTL of release 1.0 (the chip places four copies of
# the block), so FLOORPLAN_CORE_OUTLINE, the core that this estimate gave then,
# stands in for it: release 1.1's clock gates took about 12,000 um2 of enable
# logic out of the netlist, and the estimate alone shrank the die by 0.6%.
if {[info exists ::env(FLOORPLAN_CORE_OUTLINE)] && [llength $::env(FLOORPLAN_CORE_OUTLINE)] == 2} {
  puts [format "Limonite floorplan: the estimate gives a core of %.2f x %.2f um; the frozen outline stands" \
    $core_width $core_height]
  lassign $::env(FLOORPLAN_CORE_OUTLINE) core_width core_height
  set utilization [expr {($routed_cells + $macro_area * (1 - $tap_share)) / ($core_width * $core_height) + $tap_share}]
}

# snap to sites and rows
set site_width 0.46
set row_height 2.72
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Limonite floorplan: cells %.0f um2, %d flops, scan %.0f um2, routed estimate %.0f um2, macros %.0f um2" \
  $cell_area $flops $scan_growth $routed_cells $macro_area]
puts [format "Limonite floorplan: core %.2f x %.2f um (%.3f mm2) at %.1f%% utilization" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] [expr {$utilization * 100}]]
