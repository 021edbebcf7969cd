# Functional clocks for placement and repair, with the test inputs left free
source [file join [file dirname [info script]] levels.sdc]
set pclk_period 40.0
# Synthesis and the stages before routing waive hold between the clocks by
# clock. Hold means nothing to synthesis, whose netlist a waiver by registers
# moved, and these stages leave the reset pins' release out (reset_hold.sdc).
# The routed hold repair (eco.sdc) and both sign-off modes name the registers.
set crossing_hold_by_clocks 1
source [file join [file dirname [info script]] common.sdc]

# test_mode and scan_en get no case analysis here, so that repair also
# fixes hold on the shift paths that the shift mode times.
source [file join [file dirname [info script]] func_ports.sdc]
source [file join [file dirname [info script]] reset_hold.sdc]
