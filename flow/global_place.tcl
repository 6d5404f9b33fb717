# After global placement: read registers to their SRAM pins, scan chains, then the checks

source $::env(FLOW_DIR)/layout.tcl
source $::env(FLOW_DIR)/read_registers.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/placed_checks.tcl
