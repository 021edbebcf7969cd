# Flow settings of both cores from the clock tree to the GDS, by stage

# Clock tree
# The tree builder takes CTS_ARGS in place of the single settings, so the
# cluster size of 8 (the Liberty fanout limit) is repeated here. The root clock
# gates keep their names, so the tree may not copy them.
# A fixed distance between buffers put a repeater every 150 um and made the
# tree 26 levels deep, so the builder picks its own spacing (8 levels). Its
# skew limit of 50 ps includes a reserve for routing.
# The builder balances the tree on its own wire estimates. On the platform's
# wire values the routed registers of release 2.0 spread by 0.17 ns where the
# builder saw 61 ps, so pre_cts.tcl reads the kit's extraction rules first,
# and leaf clusters of at most 40 um keep the Metal2 and Metal3 wire of each
# leaf short (runs/clock_tree_2_0.rst). Only the root net gets the wide
# spacing rule, to keep the long upper nets of this tree off extra tracks.
# The clock entry buffer at the pin drives the top of the tree. On the
# standard core the builder left that net unbuffered, with wires of 358 to
# 1,004 um to a root gate and two buffers, and the flow's timer and sign-off's
# then read the branches below it up to 20 ps apart in opposite directions, so
# the leaf sizing on the routed layout aimed at the wrong spread. A longest
# way of 500 um between the tree's cells buffers that net. The deep core keeps
# the builder's own spacing: with 500 um its tree put delay chains into the
# free part of clk and ended 13 ps wider (runs/spares_2_1.rst).
# The fast grade has the standard core's arrangement and takes its spacing.
# The builder balances on its wire estimates, which the routed tree misses by
# a few ps a stage, more where a cell drives a heavy load with a slow edge;
# over 10 to 11 levels that spread the routed registers by 50 to 90 ps more
# than the builder's own skew. A slew aim of 60 ps at the registers (the
# libraries' pace gave 94 ps) took the builder's skew from 79 and 91 ps to
# 59 ps on the deep core and the routed spread before the trim from 149 and
# 171 ps to 91 and 131 ps (runs/clock_tree_3_1.rst).
ifneq ($(filter acq_core acq_core_fast,$(ACQ_TOP)),)
CTS_SPACING = -distance_between_buffers 500
endif
export CTS_ARGS = -max_slew 0.06 -sink_clustering_size 8 -sink_clustering_max_diameter 40 -no_gate_clones -max_skew 0.05 -apply_ndr root_only $(CTS_SPACING)

# Port budgets follow the built tree, so the flow's own repair after the tree
# is replaced by a hook that reads the constraints again first.
export PRE_CTS_TCL = $(ACQ_FLOW_DIR)/pre_cts.tcl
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

# Detailed routing
export POST_DETAIL_ROUTE_TCL = $(ACQ_FLOW_DIR)/antenna_margin.tcl

# Finishing
# Decap cells break the kit's rule M1.b, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# The platform's metal fill also draws on TopMetal2, which belongs to the chip.
export USE_FILL = 0
