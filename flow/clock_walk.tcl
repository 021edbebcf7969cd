# Clock arrivals of the clk registers at the slow, typical and fast corners,
# their spread and the port registers' distance from the mean, as the clock
# trim measures them (clock_trim.tcl, check_trim.tcl)

set ::trim_block [ord::get_db_block]
# Scales of the score (ns): spread of the register arrivals, and distance of
# the port registers from the mean arrival
set ::trim_skew_bar 0.095
set ::trim_port_bar 0.055

# Register clock pins of the clk tree, and the leaf cell that drives each.
# The walk passes clock gates, buffers and inverters, the only cells that the
# tree and the trim use.
proc trim_walk {net} {
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^sg13g2_antenna} $name] || [$master isBlock]} continue
    if {[$inst findITerm GCLK] ne "NULL"} {
      trim_walk [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { trim_walk [$out getNet] }
      }
    } else {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      lappend ::trim_pins [get_pins "[$inst getName]/[[$pin getMTerm] getName]"]
      lappend ::trim_leaves $driver
    }
  }
}
set ::trim_pins {}
set ::trim_leaves {}
trim_walk [[$::trim_block findBTerm clk] getNet]

# Registers on port paths: capture registers of inputs other than the clocks
# and the test controls, launch registers of outputs
set port_names {}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk scan_en test_mode}} { lappend inputs $port }
}
foreach ends [list [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] \
                   [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]] \
        side {endpoint startpoint} {
  foreach end $ends {
    set pin [get_property $end $side]
    if {[get_property $pin is_port]} continue
    dict set port_names [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set ::trim_port_index {}
set index 0
foreach pin $::trim_pins {
  if {[dict exists $port_names [get_full_name [get_cells -of_objects $pin]]]} { lappend ::trim_port_index $index }
  incr index
}
puts [format "clock_trim: %d clk register pins, %d on port paths, %d leaf cells" \
  [llength $::trim_pins] [llength $::trim_port_index] [llength [lsort -unique $::trim_leaves]]]

# Late rise arrival of every register pin at one corner
proc trim_arrivals {corner} {
  sta::redirect_string_begin
  foreach pin $::trim_pins {
    report_arrival -scene $corner -digits 6 $pin
  }
  set text [sta::redirect_string_end]
  set times [regexp -all -inline {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text]
  set arrivals {}
  foreach {match late} $times { lappend arrivals $late }
  if {[llength $arrivals] != [llength $::trim_pins]} {
    return -code error "clock_trim: [llength $arrivals] arrivals read for [llength $::trim_pins] pins at $corner"
  }
  return $arrivals
}

# Spread and port distance at each corner, and the score: the largest of
# them against its scale
set ::trim_corners {slow typ fast}
proc trim_measure {} {
  set result {}
  set score 0.0
  set terms {}
  foreach corner $::trim_corners {
    set arrivals [trim_arrivals $corner]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set port 0.0
    set distances {}
    foreach index $::trim_port_index {
      set distance [expr {abs([lindex $arrivals $index] - $mean)}]
      lappend distances $distance
      if {$distance > $port} { set port $distance }
    }
    dict set result $corner [list $arrivals [expr {$high - $low}] $port]
    set spread_score [expr {($high - $low) / $::trim_skew_bar}]
    set port_score [expr {$port / $::trim_port_bar}]
    set score [tcl::mathfunc::max $score $spread_score $port_score]
    # Registers within 2 ps of either end at this corner, and port
    # registers within 2 ps of the largest distance
    set edge 0
    foreach arrival $arrivals {
      if {$arrival < $low + 0.002 || $arrival > $high - 0.002} { incr edge }
    }
    set port_edge 0
    foreach distance $distances {
      if {$distance > $port - 0.002} { incr port_edge }
    }
    lappend terms [list $spread_score $edge] [list $port_score $port_edge]
  }
  dict set result score $score
  # The registers at the ends of every spread or port distance that counts
  # within 2% of the score: a move that leaves the score as it is but takes
  # registers off those ends makes way for the next move that lowers it.
  set edge 0
  foreach term $terms {
    lassign $term value count
    if {$value > 0.98 * $score} { incr edge $count }
  }
  dict set result edge $edge
  return $result
}

# A trial gains if its score falls, or if it holds while fewer registers sit
# at the ends of the widest corner
proc trim_gains {trial state} {
  expr {[dict get $trial score] < [dict get $state score] - 0.001 ||
    ([dict get $trial score] <= [dict get $state score] + 0.0001 && [dict get $trial edge] < [dict get $state edge])}
}

proc trim_report {when state} {
  set spreads [join [lmap corner $::trim_corners {format "%s %.1f ps" $corner [expr {1000 * [lindex [dict get $state $corner] 1]}]}] ", "]
  set ports [join [lmap corner $::trim_corners {format "%s %.1f ps" $corner [expr {1000 * [lindex [dict get $state $corner] 2]}]}] ", "]
  puts "clock_trim: $when: spread $spreads; port distance $ports"
}

# The figures of a state, to the femtosecond, for the check after the routed
# stage (check_trim.tcl)
proc trim_figures {state} {
  join [lmap corner $::trim_corners {format "%s %.6f %.6f" $corner [lindex [dict get $state $corner] 1] [lindex [dict get $state $corner] 2]}] " "
}
