# Chip-side read-back of the hand-off views of TOP (acq_core or acq_core_deep)
# at one corner
set top $::env(TOP)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_lef $::env(HANDOFF)/$top.lef
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(HANDOFF)/${top}_$::env(CORNER).lib
read_verilog $::env(NETLIST)
link_design chip_top

# Macro as the chip sees it
set master [[ord::get_db] findMaster $top]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "readback lef: %s %.2f x %.2f um, %d pins" $top [expr {double([$master getWidth]) / $microns}] \
  [expr {double([$master getHeight]) / $microns}] [llength [$master getMTerms]]]

# Clocks, derates and exceptions of the hand-off constraints
# The port delays, drivers and loads stay out, because the chip's registers
# and wires take their place.
set file [open $::env(HANDOFF)/${top}_func.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
foreach line [split $text \n] {
  if {[regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_load|current_design)\s} $line]} {
    continue
  }
  lappend kept $line
}
set file [open chip_func_$::env(CORNER).sdc w]
puts $file [join $kept \n]
close $file
read_sdc chip_func_$::env(CORNER).sdc

# Chip wire from each output pin to its register, loaded as the port budgets assume
foreach name $::env(PORTS) {
  set pin [get_pins u_core/$name]
  if {[get_property $pin direction] eq "output"} {
    set_load 0.020 [get_nets -of_objects $pin]
  }
}

# Paths across the boundary
# An input's line also gives its pin driver's delay, which the block's own
# timing counts into the port's arrival.
proc arrival {pin delay} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $delay]
  sta::time_sta_ui [$path arrival]
}
check_setup -verbose
foreach check {setup hold} delay {max min} {
  foreach name $::env(PORTS) {
    set pin [get_pins u_core/$name]
    set drive 0.0
    if {[get_property $pin direction] eq "input"} {
      set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set driver_input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set drive [expr {[arrival $pin $delay] - [arrival $driver_input $delay]}]
    } else {
      set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    }
    foreach end $ends {
      puts [format "readback chip %s %s %s arrival %.4f required %.4f slack %.4f drive %.4f" $::env(CORNER) $check $name \
        [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end data_required_time]] \
        [sta::time_sta_ui [$end slack]] $drive]
    }
  }
}
report_checks -path_delay max -through [get_pins u_core/m_axis_tvalid] -format full_clock_expanded
report_checks -path_delay min -to [get_pins u_core/mod_valid] -format full_clock_expanded
