# Antenna margin on the detailed routes

# The router cures only ratios over the LEF limit of 200, so a gate whose
# Metal3 or Metal4 run ends just under it is left as routed (release 2.1 kept
# 17 gates between 180 and 200). The cure is run once more with a margin of
# 12%, which bridges each such run up a layer near its gate, and the touched
# nets are routed again. The router reads standard-cell gates within 0.05 of
# the stricter deck, so the margin keeps that deck under 180 with room to spare.
# Kept tree nets are opened for the cure and closed again, in case one needs
# a diode. The hold repair on the routed layout runs it again after its own
# routes, which the router cures only over the limit (a clock buffer of the
# deep core read 181.7 on the stricter deck after that repair).
set block [ord::get_db_block]
set kept {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    lappend kept $net
    $net setDoNotTouch 0
  }
}
repair_antennas -ratio_margin 12
foreach net $kept {
  $net setDoNotTouch 1
}
set report [expr {[info exists ::env(DRC_REPORT)] ? $::env(DRC_REPORT) : "$::env(REPORTS_DIR)/5_route_drc.rpt"}]
detailed_route -output_drc $report -verbose 1
