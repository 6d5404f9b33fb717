# After the clock tree: SRAM clock pins back on the tree, then timing repair at both corners

source $::env(FLOW_DIR)/layout.tcl

# each SRAM clock pin on the leaf net of its register
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry macro_name pin register_name
  set leaf [[[$block findInst $register_name] findITerm CLK] getNet]
  [[$block findInst $macro_name] findITerm $pin] connect $leaf
  puts "SRAM clock pin $macro_name/$pin on [$leaf getName]"
}
estimate_parasitics -placement

# The tree's roots stand amid their sinks, up to 1.5 mm from the clock pins, so
# the bare port net had 1.09 ns of slew. A buffer beside each clock pin drives it.
set core [$block getCoreArea]
foreach clock {clk reg_clk} {
  set pin [[$block findBTerm $clock] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + [dbu 5]), [$core xMax] - [dbu 5])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + [dbu 5]), [$core yMax] - [dbu 5])}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $clock -location [list [um $x] [um $y]] \
    -buffer_name ${clock}_pin_buffer
}

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(LIMONITE_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# The tree moves clock gates toward their sinks, away from the enable registers,
# so slew and capacitance are repaired before timing.
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end -max_count 10
