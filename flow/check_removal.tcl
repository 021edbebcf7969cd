# Reset removal in shift mode on the routed layout: every pin that rst_n or presetn reaches is timed, by at least REMOVAL_MIN (0.05 ns)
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
  set worst_slack 1e9
  set worst_text ""
  set ends 0
  foreach port {rst_n presetn} {
    # Every check end that the pin reaches through the arcs that the mode leaves enabled
    # Antenna diodes, which have no output, end the walk too and carry no check.
    set reached {}
    set diodes 0
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only -trace_arcs enabled] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 1 && [llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] == 0} {
        incr diodes
        continue
      }
      lappend reached $pin
    }
    if {[llength $reached] == 0} {
      error "check_removal: $port reaches no check end"
    }
    set paths [find_timing_paths -from [get_ports $port] -to $reached -path_delay min -scene $corner \
                 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack -slack_max 1e9]
    set timed {}
    foreach path $paths {
      dict set timed [get_full_name [get_property $path endpoint]] 1
    }
    set missing {}
    foreach pin $reached {
      if {![dict exists $timed [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
      }
    }
    puts [format "removal %s %s: %d ends reached, %d timed (and %d diodes)" $corner $port [llength $reached] \
            [dict size $timed] $diodes]
    if {[llength $missing] > 0} {
      puts [format "removal %s %s: FAIL, %d ends untimed, first %s" $corner $port [llength $missing] \
              [join [lrange [lsort $missing] 0 4] " "]]
      incr failures
    }
    incr ends [dict size $timed]
    if {[llength $paths] > 0} {
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_text [format "from %s at %s" [get_full_name [get_property $path startpoint]] \
                          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  if {$ends == 0} {
    error "check_removal: no removal check from rst_n or presetn at the $corner corner"
  }
  puts [format "removal %s: %d ends, worst %.3f ns %s" $corner $ends $worst_slack $worst_text]
  if {$worst_slack < $limit} {
    puts [format "removal %s: FAIL, %.3f ns is under %.3f ns" $corner $worst_slack $limit]
    incr failures
  }
}
if {$failures} {
  error "check_removal: reset release untimed or under [format %.3f $limit] ns"
}
puts "removal: PASS, every end timed, at least [format %.3f $limit] ns at both corners"
