# Reset removal in shift mode on the routed layout, at least REMOVAL_MIN (0.05 ns)
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

set limit [expr {[info exists ::env(REMOVAL_MIN)] ? $::env(REMOVAL_MIN) : 0.050}]
set failures 0
foreach corner {slow fast} {
  set ends [find_timing_paths -from [get_ports {rst_n presetn}] -path_delay min -scene $corner \
              -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack -slack_max 1e9]
  if {[llength $ends] == 0} {
    error "check_removal: no removal check from rst_n or presetn at the $corner corner"
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set start [get_full_name [get_property $worst startpoint]]
  puts [format "removal %s: %d ends, worst %.3f ns from %s at %s" $corner [llength $ends] $slack $start $endpoint]
  if {$slack < $limit} {
    puts [format "removal %s: FAIL, %.3f ns is under %.3f ns" $corner $slack $limit]
    incr failures
  }
}
if {$failures} {
  error "check_removal: reset removal under [format %.3f $limit] ns"
}
puts "removal: PASS, at least [format %.3f $limit] ns at both corners"
