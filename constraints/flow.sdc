# Functional clocks for placement and repair, with the test inputs left free
set clk_period 9.71
set pclk_period 40.0
source [file join [file dirname [info script]] common.sdc]

# test_mode and scan_en get no case analysis here, so that repair also
# fixes hold on the shift paths that the shift mode times.
source [file join [file dirname [info script]] func_ports.sdc]

# Reset release
# In shift mode test_mode passes rst_n and presetn straight to the registers'
# reset pins, and constraints/shift.sdc times their removal against clk and
# pclk from the clocks' mean arrival, at every register the pins reach. The
# flow's repair sees the same checks: both pins arrive at the mean arrival,
# and their hold stays in (only constraints/func.sdc drops it).
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0.0 [get_ports presetn]
