# Flow settings of both cores from the clock tree to the GDS, by stage

# Clock tree
# The tree builder takes CTS_ARGS in place of the single settings, so the
# cluster size of 8 (the Liberty fanout limit) is repeated here. The root clock
# gates keep their names, so the tree may not copy them.
# A fixed distance between buffers put a repeater every 150 um and made the
# tree 26 levels deep, so the builder now picks its own spacing (8 levels).
# Its skew limit includes a reserve for routing. With the register-level gates
# of release 1.1 a limit of 100 ps left 84 ps in the tree and 136 ps after
# routing, so the limit is now 50 ps, which the builder meets with inverter
# pairs (64 ps in the tree, 99 ps after routing). With leaf clusters wider
# than 60 um the shallower tree left one or two Metal2 gcell edges over
# capacity after global routing. Only
# the root net gets the wide spacing rule, to keep the long upper nets of this
# tree off extra tracks.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -no_gate_clones -max_skew 0.05 -apply_ndr root_only

# Port budgets follow the built tree, so the flow's own repair after the tree
# is replaced by a hook that reads the constraints again first.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ACQ_FLOW_DIR)/cts_repair.tcl
export ACQ_FLOW_SDC = $(ACQ_ROOT)/constraints/flow.sdc

# SRAM inputs need up to 0.64 ns of hold at the fast corner, and a margin of
# 0.15 ns keeps the extracted hold met there.
export HOLD_SLACK_MARGIN = 0.15

# Global routing
# Repair on global routes buffered a thousand nets against crosstalk, which
# no limit asks for, and overflowed the routes around them, so the repair
# after the clock tree is the last one.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(ACQ_FLOW_DIR)/antenna_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(ACQ_FLOW_DIR)/grt_finish.tcl

# Finishing
# Decap cells break the kit's rule M1.b, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# The platform's metal fill also draws on TopMetal2, which belongs to the chip.
export USE_FILL = 0
