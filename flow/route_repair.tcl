# After global routing: late setup repair that moves no cell, then antennas

# Only cells that keep their footprint are resized and only pins are swapped,
# so placement stands and just the touched nets are routed again.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack_cmd max]
puts [format "Setup slack after the stock repair: %.3f ns" [sta::time_sta_ui $setup_slack]]
if {$setup_slack < 0} {
  global_route -start_incremental
  repair_timing -setup -sequence sizeup,swap -skip_last_gasp -repair_tns 0 -match_cell_footprint -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_late_repair.rpt
  estimate_parasitics -global_routing
}

# The SRAM inputs carry an antenna gate area in the run-time LEF, so nets that
# end on them are repaired too. A 30% margin leaves room for detailed routing.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
