# Hold repair on the global routes, and their overflow

# Wires on the global routes move the SRAMs' hold checks by up to 0.15 ns from
# the placement estimate, so hold is repaired once more here. The few new cells
# are legalized and their nets routed again.
estimate_parasitics -global_routing
global_route -start_incremental
source $::env(ACQ_FLOW_DIR)/free_branch.tcl
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect

# Detailed routing starts only from routes without overflow.
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $report
global_route -end_incremental -congestion_report_file $report
if {[file exists $report] && [file size $report] > 0} {
  error "grt_finish: global routing leaves overflow, see $report"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
