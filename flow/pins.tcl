# Pins by edge, along the data flow

source $::env(FLOW_DIR)/layout.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# the spine, between the two macro rows
set spine_bottom [um [$die yMin]]
set spine_top [um [$die yMax]]
foreach column [macro_columns] {
  lassign $column north south
  set spine_top [expr {min($spine_top, [um [[[find_macro $north] getBBox] yMin]])}]
  set spine_bottom [expr {max($spine_bottom, [um [[[find_macro $south] getBBox] yMax]])}]
}
set spine [format "%.2f-%.2f" [expr {$spine_bottom + 20}] [expr {$spine_top - 20}]]

# west: clocks and samples into capture
set_io_pin_constraint -region left:$spine -pin_names [port_names {clk rst_n smp_*}]

# east: results beside the result store
set_io_pin_constraint -region right:$spine -pin_names [port_names {res_*}]

# north: register port above the channel between columns A and B, and the reg_clk chain
set west_column [[find_macro [lindex [macro_columns] 0 0]] getBBox]
set east_column [[find_macro [lindex [macro_columns] 1 0]] getBBox]
set register_span [format "%.2f-%.2f" [um [expr {([$west_column xMin] + [$west_column xMax]) / 2}]] \
  [um [expr {([$east_column xMin] + [$east_column xMax]) / 2}]]]
set_io_pin_constraint -region top:$register_span -pin_names [port_names {reg_* scan_in[7] scan_out[7]}]

# south: scan controls and the clk chains
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_enable scan_mode scan_in[0] scan_in[1] \
  scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
  scan_out[4] scan_out[5] scan_out[6]}]
