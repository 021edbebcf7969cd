# Functional clocks for the hold repair on the routed layout, with the test
# inputs left free as in flow.sdc, and the release of both resets timed
source [file join [file dirname [info script]] levels.sdc]
set pclk_period 40.0
set crossing_hold_by_clocks 0
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] func_ports.sdc]

# Reset release
# In shift mode test_mode passes rst_n and presetn straight to the registers'
# reset pins, and constraints/shift.sdc times their removal from the clocks'
# mean arrival at every register the pins reach, the synchronizers' own stages
# too. This repair sees the same checks: both pins arrive at the mean arrival
# and keep their hold. The earlier stages leave them out (reset_hold.sdc),
# since synthesis reads flow.sdc and a change there moves the whole layout.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0.0 [get_ports presetn]
