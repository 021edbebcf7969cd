# Setup and hold of a stage at the slow and fast corners, in functional mode
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
source [file join [file dirname [info script]] check_spares.tcl]
::check_spares $::env(STAGE) $::env(SPARE_LISTS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE) eq "cts"} {
  estimate_parasitics -placement
} elseif {$::env(STAGE) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

# Worst slack, total negative slack and failing endpoints
proc summary {corner delay} {
  set ends [find_timing_paths -path_delay $delay -scene $corner -group_path_count 100000 \
              -endpoint_path_count 1 -sort_by_slack -slack_max 1e9]
  set worst [get_property [lindex $ends 0] slack]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack >= 0} break
    set total [expr {$total + $slack}]
    incr failing
  }
  list $worst $total $failing [get_full_name [get_property [lindex $ends 0] endpoint]]
}

foreach {corner delay check} {slow max setup fast max setup slow min hold fast min hold} {
  lassign [summary $corner $delay] worst total failing endpoint
  puts [format "%s %s %s: WNS %.3f ns, TNS %.3f ns, %d failing, worst at %s" \
    $::env(STAGE) $corner $check $worst $total $failing $endpoint]
}
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > worst_setup.txt
report_checks -path_delay min -scene fast -group_path_count 5 -digits 3 > worst_hold.txt
