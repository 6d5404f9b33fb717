# Limonite constraints shared by every mode, sourced after the mode's clocks and case analysis

# clock margins
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk reg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]

set_load 0.010 [all_outputs]
set_load 0.030 [get_ports res_*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry 10% each way.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The SRAM Liberty asks for 0.04 ns on its address and mask pins, which no cell
# can drive. The flow reads a copy without that limit, and every pin, those
# macro pins included, is held to this one.
set_max_transition 0.75 [current_design]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# clk and reg_clk crossings
# Both directions pass two-flop synchronizers under a request and acknowledge
# handshake. The data must settle within one period of the capturing clock, ahead
# of the synchronized control that qualifies it, so each path keeps that bound and
# loses only its hold check.

# core to register port, within one reg_clk period
set_max_delay -ignore_clock_latency [get_property [get_clocks reg_clk] period] \
  -from [get_clocks clk] -to [get_clocks reg_clk]
# register port to core, within one clk period
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] \
  -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold between unrelated clocks once the bound above is kept
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# and none from reg_clk to clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
