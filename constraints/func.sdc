# Limonite constraints, functional mode

# clocks
create_clock -name clk -period 12.195 [get_ports clk]
create_clock -name reg_clk -period 40.000 [get_ports reg_clk]

# test controls
# In the application scan_mode and scan_enable are tied low: the reset bypass is
# off and every register takes its functional input. The flow reads this file
# through constraints/flow.sdc, which leaves scan_enable free (see there).
set_case_analysis 0 [get_ports scan_mode]
if {!([info exists ::limonite_scan_enable_free] && $::limonite_scan_enable_free)} {
  set_case_analysis 0 [get_ports scan_enable]
}

source constraints/common.sdc

# samples, west edge
set sample_inputs [get_ports {smp_valid smp_start smp_data[*] smp_tag[*]}]
set_input_delay {*}$core_clock -max 4.9 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs

# results, east edge
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -max 5.5 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# register port, north edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_clock -max 18.0 $register_inputs
set_input_delay {*}$port_clock -min 0.0 $register_inputs
set_output_delay {*}$port_clock -max 18.0 $register_outputs
set_output_delay {*}$port_clock -min 0.0 $register_outputs

# scan ports, south edge for the clk chains and north for the reg_clk chain
set scan_core_inputs [get_ports {scan_enable scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10.0 $scan_core_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_core_inputs
set_output_delay {*}$core_clock -max 10.0 $scan_core_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_core_outputs
set_input_delay {*}$port_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$port_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$port_clock -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_n and reg_rst_n are asynchronous and reach only their reset synchronizers
# here. The bound keeps each synchronizer close to its pin.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n reg_rst_n}]
# no hold check on an unclocked input
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
