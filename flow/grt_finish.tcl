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
# The report holds the markers of overflow, which a route keeps in the
# database, so the old ones go before each route.
proc ::drop_route_markers {report} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
  file delete $report
}
set report $::env(REPORTS_DIR)/congestion_final.rpt
::drop_route_markers $report
global_route -end_incremental -congestion_report_file $report
# The incremental update reroutes only the touched nets and their neighbours;
# where it leaves overflow, every net is routed again around the new cells.
if {[file exists $report] && [file size $report] > 0} {
  puts "grt_finish: the incremental routes leave overflow; routing every net again"
  ::drop_route_markers $report
  global_route -congestion_iterations 100 -congestion_report_file $report -verbose
}
if {[file exists $report] && [file size $report] > 0} {
  error "grt_finish: global routing leaves overflow, see $report"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
