# After the clock tree: SRAM clock pins back on the tree, then timing repair at both corners

source $::env(FLOW_DIR)/layout.tcl

# SRAM clock pins on leaves of their own
# Joined to a register's leaf net, an SRAM clock pin lengthened that leaf by the
# way to the macro's pin, and the registers on it were clocked up to 0.8 ns after
# the mean (run P6). Each pin now gets a copy of its register's leaf driver, fed
# from the same parent net and placed beside the pin, so the macro is clocked
# with its register and the register's leaf stays as the tree built it. Behind a
# clock gate the leaf net itself feeds the copy, a clock buffer.
source $::env(FLOW_DIR)/macro_pins.tcl
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry macro_name pin register_name
  set macro [$block findInst $macro_name]
  set leaf [[[$block findInst $register_name] findITerm CLK] getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set master [$driver getMaster]
  set feed [$driver findITerm A]
  if {$feed eq "NULL" || ![regexp {__clk(buf|inv)_} [$master getName]]} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
    set feed_net $leaf
  } else {
    set feed_net [$feed getNet]
  }
  set name "[string map {/ _ . _} $macro_name]_${pin}_clock"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  set output [$buffer findITerm X]
  if {$output eq "NULL"} {
    set output [$buffer findITerm Y]
  }
  $output connect $net
  set sram_pin [$macro findITerm $pin]
  $sram_pin connect $net
  $buffer setLocation {*}[beside_macro_pin $macro $sram_pin [dbu 3]]
  $buffer setPlacementStatus PLACED
  puts "SRAM clock pin $macro_name/$pin on $name ([$master getName]) from [$feed_net getName], beside $register_name"
}

# Registers on trunk nets
# The tree builder can hang a register on a branch net among the leaf buffers,
# where it sees the branch's long wire (u_register_file data_in[10] had 0.26 ns
# of clock slew at tt in run P8). Each such register gets a leaf of its own, a
# copy of a leaf buffer on that branch placed beside it.
set moved_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf_master ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {__clkbuf_} [$master getName]] && ![string match clkload* [[$iterm getInst] getName]]} {
      set leaf_master $master
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?e?df} [$master getName]]} {
      lappend sinks $iterm
    }
  }
  if {$leaf_master eq "" || ![llength $sinks]} {
    continue
  }
  foreach sink $sinks {
    set register [$sink getInst]
    set name "[string map {/ _ . _ \\ {} [ _ ] _ $ _} [$register getName]]_clock"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $sink disconnect
    $sink connect $leaf
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    incr moved_sinks
    puts "Register [$register getName] off branch net [$net getName], on a leaf of its own"
  }
}
puts "Registers moved off branch nets: $moved_sinks"

global_connect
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
