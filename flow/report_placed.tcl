# Placed checks and timing at the slow corner, with the worst path into each unit
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# Constraints that match nothing
with_output_to_variable messages { read_sdc $::env(ACQ_SDC) }
puts -nonewline $messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "report_placed: $::env(ACQ_SDC) warns while it is read"
}

# Unconstrained endpoints, unclocked registers, loops
# rst_n and presetn carry no input delay in functional mode on purpose, so the
# input-delay check is left to sign-off, which knows them as asynchronous.
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
if {[string match *Warning* $gaps]} {
  puts $gaps
  error "report_placed: $::env(ACQ_SDC) leaves paths unconstrained"
}

# Legal placement and connected supplies
set faults [check_placement]
if {$faults ne ""} {
  error "report_placed: illegal placement: $faults"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Spares and clock entry buffers as placed, and a spare group near every register
source [file join [file dirname [info script]] check_spares.tcl]
source $::env(ACQ_SPARES_TCL)
::check_spares placed $::env(SPARE_LISTS) $::spare_reach
if {$::env(REPORTS) == 0} {
  puts "report_placed: $::env(ACQ_SDC) checked"
  exit 0
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > worst_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > worst_hold.txt

# Worst setup path per unit and per clock, as "unit clock slack failing start end"
set prefix [expr {[info exists ::env(ACQ_PREFIX)] ? $::env(ACQ_PREFIX) : ""}]
set worst {}
set failing {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack -slack_max 1e9] {
  set endpoint [get_full_name [get_property $end endpoint]]
  set local $endpoint
  if {$prefix ne "" && [string first $prefix $endpoint] == 0} {
    set local [string range $endpoint [string length $prefix] end]
  }
  set unit [lindex [split $local "./"] 0]
  if {$unit eq $endpoint} { set unit ports }
  set capture [get_property $end endpoint_clock]
  set clock [expr {$capture eq "" ? "none" : [get_name $capture]}]
  set slack [get_property $end slack]
  set key "$unit $clock"
  if {$slack < 0} { dict incr failing $key }
  if {![dict exists $worst $key]} {
    dict set worst $key [list $slack [get_full_name [get_property $end startpoint]] $endpoint]
  }
}
set out [open unit_paths.txt w]
dict for {key path} $worst {
  lassign $path slack start endpoint
  set count [expr {[dict exists $failing $key] ? [dict get $failing $key] : 0}]
  puts $out [format "%-12s %-5s %8.3f %6d  %s  ->  %s" {*}$key $slack $count $start $endpoint]
}
close $out

# WNS and TNS by clock
foreach clock {clk pclk} {
  set worst_end [lindex [find_timing_paths -path_delay max -path_group $clock -sort_by_slack] 0]
  set failing [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach end $failing { set total [expr {$total + [get_property $end slack]}] }
  puts [format "placed %s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $clock [get_property $worst_end slack] $total [llength $failing]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
