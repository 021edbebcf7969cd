# Clock leaves sized on the extracted layout, at the slow, typical and fast corners

source [file join [file dirname [info script]] clock_walk.tcl]
set ::trim_sizes {1 2 4 8 16}
set trim_evaluations 1500
# Cells with at least this many registers below them take part in the first,
# bulk round
set ::trim_bulk_loads 64
set trim_bulk 1
# The last pass of the routed stage only measures (TRIM_MEASURE_ONLY=1), so
# that the layout it writes is the one the trim measured last: a rerouted
# move moves the spread by a few ps.
if {[info exists ::env(TRIM_MEASURE_ONLY)] && $::env(TRIM_MEASURE_ONLY)} {
  set trim_bulk 0
  set trim_evaluations 0
}

proc trim_step {master step} {
  if {![regexp {^(sg13g2_(?:buf|inv)_)([0-9]+)$} $master -> stem size]} { return "" }
  set index [expr {[lsearch -exact $::trim_sizes $size] + $step}]
  if {$index < 0 || $index >= [llength $::trim_sizes]} { return "" }
  return $stem[lindex $::trim_sizes $index]
}


# Each move takes one leaf, or one buffer or inverter above it, one size up or
# down, times the whole clk tree at the three corners, and stays only if the score
# falls; the moves are printed. Fixed cells such as the clock entry buffers
# are left as they are.
set state [trim_measure]
trim_report "before" $state

# First the bulk: buffers and inverters with many registers below them, from
# the top down, one size step at a time, kept where the variance of the
# arrivals summed over the corners falls. Whole branches that run early or
# late move together this way, which single leaves at the ends cannot do.
set bulk_moves 0
if {$trim_bulk} {
  proc trim_variance {state} {
    set total 0.0
    foreach corner $::trim_corners {
      set arrivals [lindex [dict get $state $corner] 0]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set sum 0.0
      foreach arrival $arrivals { set sum [expr {$sum + ($arrival - $mean) ** 2}] }
      set total [expr {$total + $sum / [llength $arrivals]}]
    }
    return $total
  }
  set below {}
  foreach leaf $::trim_leaves {
    set cell $leaf
    while {$cell ne ""} {
      dict incr below $cell
      set input [$cell findITerm A]
      if {$input eq "NULL"} { set input [$cell findITerm CLK] }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set driver ""
      foreach pin [[$input getNet] getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
      }
      set cell $driver
    }
  }
  set upper {}
  dict for {cell count} $below {
    if {$count >= $::trim_bulk_loads && ![$cell isDoNotTouch] && [regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
      lappend upper [list $count $cell]
    }
  }
  set upper [lmap entry [lsort -integer -decreasing -index 0 $upper] {lindex $entry 1}]
  set variance [trim_variance $state]
  set bulk_trials 0
  foreach sweep {1 2} {
    set changed 0
    foreach cell $upper {
      foreach step {1 -1} {
        set master [[$cell getMaster] getName]
        set target [trim_step $master $step]
        if {$target eq ""} continue
        $cell swapMaster [[ord::get_db] findMaster $target]
        set trial [trim_measure]
        incr bulk_trials
        set trial_variance [trim_variance $trial]
        if {$trial_variance < 0.995 * $variance && [dict get $trial score] < [dict get $state score] + 0.05} {
          set state $trial
          set variance $trial_variance
          incr bulk_moves
          set changed 1
          trim_report "bulk [$cell getName] $master -> $target" $state
          break
        }
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
    }
    if {!$changed} break
  }
  puts "clock_trim: bulk: $bulk_moves moves in $bulk_trials trials on [llength $upper] cells"
  trim_report "after the bulk" $state
}
set evaluations 0
set moves 0
set moves_at_restart 0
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
    if {[trim_gains $trial $state]} {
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
    if {$width >= 32} {
      # A move changes what the others give: once nothing is left, every move
      # may be tried again, as long as the last such round kept one.
      if {$moves == $moves_at_restart} break
      set moves_at_restart $moves
      set tried {}
      set width 8
      continue
    }
    set width [expr {2 * $width}]
  }
}
# The timer's state after the last undone trial
set state [trim_measure]
trim_report "after $moves moves in $evaluations trials" $state
set ::trim_moves [expr {$moves + $bulk_moves}]
puts "clock_trim: last [trim_figures $state] moves $::trim_moves"
