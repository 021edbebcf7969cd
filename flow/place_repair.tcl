# Trees again on legal places, then setup repair with ideal clocks
# Legalization spreads registers out of the global placement's crowds (read
# registers between the deep core's banks moved up to 110 um apart), so the
# reset and scan_en groups are cut again here.
source $::env(ACQ_FLOW_DIR)/trees.tcl
estimate_parasitics -placement

# Global placement is not timing-driven (config.mk), so this is where the late
# paths get sized and buffered before placed timing is judged.
repair_timing -setup -repair_tns 100
detailed_placement
global_connect
estimate_parasitics -placement
