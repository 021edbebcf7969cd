# Repair behind the clock tree, at the slow and fast corners

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(ACQ_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew, load and fanout first, then setup, then hold with its margin. Global
# routing adds no repair of its own (route.mk), so this is the last one.
repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
