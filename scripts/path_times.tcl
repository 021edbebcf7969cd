# Setup slack of named paths at one corner, with the clock arrivals at both ends
# Reads LIBS, LEFS, DEF, SPEF, SDC and PATHS (pairs of a startpoint and an
# endpoint: instance names, or a port); prints for each the worst path between
# them: its slack, and the clock's arrival at the launch and capture
# registers' clock pins (CLK, or A_CLK of an SRAM).

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
if {[catch {sta::set_path_divider $divider}]} {
  read_spef $::env(SPEF)
} else {
  read_spef $::env(SPEF)
  sta::set_path_divider /
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc clock_pin_arrival {name} {
  if {[llength [get_ports -quiet $name]]} { return "-" }
  foreach pin {CLK A_CLK} {
    set found [get_pins -quiet "$name/$pin"]
    if {[llength $found]} { return [format %.3f [get_property $found arrival_max_rise]] }
  }
  return "-"
}

foreach {from to} $::env(PATHS) {
  set start [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_cells $from]}]
  set end [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_cells $to]}]
  set paths [find_timing_paths -from $start -to $end -path_delay max -group_path_count 1]
  if {![llength $paths]} { error "path_times: no path from $from to $to" }
  set path [lindex $paths 0]
  puts [format "path_times: slack %+.3f launch clock %s capture clock %s  %s -> %s" \
    [get_property $path slack] [clock_pin_arrival $from] [clock_pin_arrival $to] $from $to]
}
