# Antenna margin on the detailed routes

# The router cures only ratios over the LEF limit of 200, so a gate whose
# Metal3 or Metal4 run ends just under it is left as routed (release 2.1 kept
# 17 gates between 180 and 200). The cure is run once more with a margin of
# 10%, which bridges each such run up a layer near its gate, and the touched
# nets are routed again. The router's ratios equal the stricter deck's on
# standard cells, so this keeps that deck at 180 or less.
repair_antennas -ratio_margin 10
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
