# Setup repair with ideal clocks, then the trees again on legal places
estimate_parasitics -placement

# Global placement is not timing-driven (config.mk), so this is where the late
# paths get sized and buffered before placed timing is judged.
set setup_options {}
if {$::env(ACQ_SETUP_MARGIN) > 0} {
  set setup_options [list -setup_margin $::env(ACQ_SETUP_MARGIN) -skip_size_down]
}
repair_timing -setup -repair_tns 100 {*}$setup_options

# Legalization spreads registers out of the global placement's crowds (read
# registers between the deep core's banks moved up to 110 um apart), so the
# reset and scan_en groups are cut again here. The builder reads the kit's
# extraction rules for its sizing, so it comes after the repair, which keeps
# the platform's wire values as before.
source $::env(ACQ_FLOW_DIR)/trees.tcl
detailed_placement
global_connect
estimate_parasitics -placement
