# Clock leaves sized on the extracted layout, at the slow, typical and fast corners

set ::trim_block [ord::get_db_block]
set ::trim_sizes {1 2 4 8 16}
# Scales of the score (ns): spread of the register arrivals, and distance of
# the port registers from the mean arrival
set ::trim_skew_bar 0.095
set ::trim_port_bar 0.055
set trim_evaluations 1500

# Register clock pins of the clk tree, and the leaf cell that drives each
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
  foreach corner $::trim_corners {
    set arrivals [trim_arrivals $corner]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set port 0.0
    foreach index $::trim_port_index {
      set distance [expr {abs([lindex $arrivals $index] - $mean)}]
      if {$distance > $port} { set port $distance }
    }
    dict set result $corner [list $arrivals [expr {$high - $low}] $port]
    set score [tcl::mathfunc::max $score [expr {($high - $low) / $::trim_skew_bar}] [expr {$port / $::trim_port_bar}]]
  }
  dict set result score $score
  return $result
}

proc trim_step {master step} {
  if {![regexp {^(sg13g2_(?:buf|inv)_)([0-9]+)$} $master -> stem size]} { return "" }
  set index [expr {[lsearch -exact $::trim_sizes $size] + $step}]
  if {$index < 0 || $index >= [llength $::trim_sizes]} { return "" }
  return $stem[lindex $::trim_sizes $index]
}

proc trim_report {when state} {
  set spreads [join [lmap corner $::trim_corners {format "%s %.1f ps" $corner [expr {1000 * [lindex [dict get $state $corner] 1]}]}] ", "]
  set ports [join [lmap corner $::trim_corners {format "%s %.1f ps" $corner [expr {1000 * [lindex [dict get $state $corner] 2]}]}] ", "]
  puts "clock_trim: $when: spread $spreads; port distance $ports"
}

# Each move takes one leaf, or one buffer or inverter above it, one size up or
# down, times the whole clk tree at the three corners, and stays only if the score
# falls; the moves are printed. Fixed cells such as the clock entry buffers
# are left as they are.
set state [trim_measure]
trim_report "before" $state
set evaluations 0
set moves 0
set tried {}
# Leaves looked at on each side; a round with no gain looks at more of them.
set width 8
while {$evaluations < $trim_evaluations} {
  # The corner whose spread counts most, and its earliest and latest leaves
  set worst [lindex $::trim_corners 0]
  foreach corner $::trim_corners {
    if {[lindex [dict get $state $corner] 1] > [lindex [dict get $state $worst] 1]} { set worst $corner }
  }
  set arrivals [lindex [dict get $state $worst] 0]
  set order [lsort -real -indices $arrivals]
  set candidates {}
  set depth [expr {5 * $width}]
  foreach {side indices step} [list early [lrange $order 0 $depth] -1 late [lreverse [lrange $order end-$depth end]] 1] {
    # The leaves of the extreme registers, nearest first, then every buffer
    # or inverter above them, through the gates, up to the root
    set leaves {}
    foreach index $indices {
      set leaf [lindex $::trim_leaves $index]
      if {$leaf eq "" || $leaf in $leaves} continue
      lappend leaves $leaf
      if {[llength $leaves] == $width} break
    }
    set parents {}
    foreach leaf $leaves {
      set cell $leaf
      while {1} {
        set input [$cell findITerm A]
        if {$input eq "NULL"} { set input [$cell findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set driver ""
        foreach pin [[$input getNet] getITerms] {
          if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} break
        if {[regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] && $driver ni $parents} {
          lappend parents $driver
        }
        set cell $driver
      }
    }
    foreach cell [concat $leaves $parents] {
      if {[$cell isDoNotTouch]} continue
      foreach move [list $step [expr {-$step}]] {
        lappend candidates [list $cell $move]
      }
    }
  }
  set accepted 0
  foreach candidate $candidates {
    lassign $candidate leaf move
    set master [[$leaf getMaster] getName]
    set target [trim_step $master $move]
    if {$target eq "" || [list [$leaf getName] $target] in $tried} continue
    lappend tried [list [$leaf getName] $target]
    $leaf swapMaster [[ord::get_db] findMaster $target]
    set trial [trim_measure]
    incr evaluations
    if {[dict get $trial score] < [dict get $state score] - 0.001} {
      incr moves
      set state $trial
      trim_report "[$leaf getName] $master -> $target" $state
      set accepted 1
      break
    }
    $leaf swapMaster [[ord::get_db] findMaster $master]
    if {$evaluations >= $trim_evaluations} break
  }
  if {!$accepted} {
    if {$width >= 32} break
    set width [expr {2 * $width}]
  }
}
# The timer's state after the last undone trial
set state [trim_measure]
trim_report "after $moves moves in $evaluations trials" $state
