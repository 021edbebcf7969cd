# Setup repair after detailed placement, with ideal clocks
estimate_parasitics -placement

# Global placement is not timing-driven (config.mk), so this is where the late
# paths get sized and buffered before placed timing is judged.
repair_timing -setup -repair_tns 100
detailed_placement
global_connect
estimate_parasitics -placement
