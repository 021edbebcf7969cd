# Functional mode: clk at the level's period, pclk at 25 MHz
source [file join [file dirname [info script]] levels.sdc]
set pclk_period 40.0
set crossing_hold_by_clocks 0
source [file join [file dirname [info script]] common.sdc]

# Test logic off
# Functional mode runs with the clock gates and the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
# No scan shift in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] func_ports.sdc]
source [file join [file dirname [info script]] reset_hold.sdc]
