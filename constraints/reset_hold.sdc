# Reset release in functional mode
# The reset synchronizers release on their own edge, so the pins need no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]
