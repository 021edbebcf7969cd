# Block-side timing of the boundary ports at one corner, as sign-off times them
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach clock {clk pclk} {
  puts [format "readback block %s mean %s %.4f" $::env(CORNER) $clock [mean_clock_arrival $clock]]
}
foreach check {setup hold} delay {max min} {
  foreach name $::env(PORTS) {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    foreach end $ends {
      puts [format "readback block %s %s %s slack %.4f" $::env(CORNER) $check $name [sta::time_sta_ui [$end slack]]]
    }
  }
}
