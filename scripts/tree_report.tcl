# Reset and scan_en trees of a layout, held to their limits

# Limits per tree: buffer levels (0 for none), loads per buffer, and the
# widest bottom group in um (Manhattan distance between cell centres)
set limits {core_reset {4 7 100} apb_reset {4 7 100} scan_en {0 8 100}}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow tree_build.tcl]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set roots [::tree_roots $block $::env(PREFIX)]

proc ::report_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Inverters are loads: both resets and scan_en feed logic through them.
proc ::report_buffer {inst} {
  regexp {^sg13g2_(buf|dly)} [[$inst getMaster] getName]
}

# Bad layouts for the report's own test
# Each case breaks one tree in memory, and the report must fail on it.
proc ::report_leaf {block name} {
  foreach inst [$block getInsts] {
    if {[string match "${name}_buffer_1_*" [$inst getName]]} {
      set net [[$inst findITerm X] getNet]
      if {[llength [::report_loads $net]] >= 2} { return $inst }
    }
  }
  error "tree_report: no bottom group of $name to break"
}

set case [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]
if {$case ne ""} {
  set leaf [::report_leaf $block core_reset]
  set net [[$leaf findITerm X] getNet]
  set load [lindex [::report_loads $net] 0]
  switch $case {
    wide {
      lassign [[$load getInst] getLocation] x y
      [$load getInst] setPlacementStatus PLACED
      [$load getInst] setLocation [expr {$x + 150 * $micron}] $y
    }
    full {
      set other [[[::report_leaf $block apb_reset] findITerm X] getNet]
      $other setDoNotTouch 0
      $net setDoNotTouch 0
      set moved [lindex [::report_loads $other] 0]
      $moved disconnect
      $moved connect $net
      set count [llength [::report_loads $net]]
      while {$count < 8} {
        set extra [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] "tree_case_load_$count"]
        $extra setLocation {*}[[$load getInst] getLocation]
        $extra setPlacementStatus PLACED
        [$extra findITerm A] connect $net
        incr count
      }
      $net setDoNotTouch 1
      $other setDoNotTouch 1
    }
    deep {
      $net setDoNotTouch 0
      $load disconnect
      set chain $net
      set added {}
      foreach level {1 2} {
        set extra [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "core_reset_buffer_case_$level"]
        set next [odb::dbNet_create $block "tree_case_net_$level"]
        [$extra findITerm A] connect $chain
        [$extra findITerm X] connect $next
        lappend added $next
        set chain $next
      }
      $load connect $chain
      foreach kept [concat $net $added] {
        $kept setDoNotTouch 1
      }
    }
    untouched {
      $net setDoNotTouch 0
    }
    default {
      error "tree_report: no case $case"
    }
  }
  puts "tree_report: case $case"
}

# Structure
# Levels count the buffers between the root and a load. A buffer not named
# by the tree builder means that a later step changed the tree.
set failures {}
set tree_nets {}
foreach {name root} $roots {
  lassign [dict get $limits $name] max_levels max_loads max_span
  set levels 0
  set buffers 0
  set flops 0
  set others 0
  set diodes 0
  set largest 0
  set widest 0
  set widest_upper 0
  set foreign {}
  set loose {}
  set pending [list [list $root 0]]
  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    lappend nets [$net getName]
    if {![$net isDoNotTouch]} { lappend loose [$net getName] }
    set loads [::report_loads $net]
    set points {}
    set leaf 1
    set count 0
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_antenna} $master]} {
        incr diodes
        continue
      }
      incr count
      lappend points [list $iterm {*}[::tree_point $inst]]
      if {[::report_buffer $inst]} {
        set leaf 0
        incr buffers
        if {![string match "${name}_buffer_*" [$inst getName]]} { lappend foreign [$inst getName] }
        lappend pending [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
      } elseif {[$inst findITerm CLK] ne "NULL" && ![regexp {^sg13g2_.*lgcp} $master]} {
        incr flops
        set levels [expr {max($levels, $depth)}]
      } else {
        incr others
        set levels [expr {max($levels, $depth)}]
      }
    }
    if {$depth > 0} {
      set largest [expr {max($largest, $count)}]
      set span [expr {[llength $points] > 1 ? [::tree_span $points] / double($micron) : 0.0}]
      if {$leaf} {
        set widest [expr {max($widest, $span)}]
      } else {
        set widest_upper [expr {max($widest_upper, $span)}]
      }
    }
  }
  dict set tree_nets $name $nets
  puts [format "tree_report: %s, %d levels, %d buffers, %d loads (%d flops, %d others), largest group %d, widest bottom group %.1f um, widest upper group %.1f um, %d diodes" \
          $name $levels $buffers [expr {$flops + $others}] $flops $others $largest $widest $widest_upper $diodes]
  if {$max_levels > 0 && $levels > $max_levels} { lappend failures "$name has $levels levels, over $max_levels" }
  if {$largest > $max_loads} { lappend failures "$name has a group of $largest loads, over $max_loads" }
  if {$widest > $max_span} { lappend failures [format "%s has a bottom group %.1f um wide, over %d um" $name $widest $max_span] }
  if {[llength $foreign]} { lappend failures "$name holds [llength $foreign] buffers that the tree builder did not make, such as [lindex $foreign 0]" }
  if {[llength $loose]} { lappend failures "$name has [llength $loose] nets without dont_touch, such as [lindex $loose 0]" }
}

# Timing at one corner and mode, on the layout's parasitics
# Release is the rising edge at each reset pin; recovery and removal slacks
# are the worst over the tree's flops.
if {[info exists ::env(SPEF)] && $case eq ""} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set sta_recovery_removal_checks_enabled 1
  foreach name {core_reset apb_reset} {
    set arrivals {}
    set recovery 1e9
    set removal 1e9
    foreach net [dict get $tree_nets $name] {
      foreach pin [get_pins -of_objects [get_nets $net]] {
        if {![string match */RESET_B [get_full_name $pin]]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
        set recovery [expr {min($recovery, [get_property $pin slack_max_rise])}]
        set removal [expr {min($removal, [get_property $pin slack_min_rise])}]
      }
    }
    if {![llength $arrivals]} {
      lappend failures "$name reaches no reset pin in timing"
      continue
    }
    set arrivals [lsort -real $arrivals]
    puts [format "tree_report: %s %s %s, release at %d reset pins from %.3f to %.3f ns (spread %.3f ns), recovery slack %+.3f ns, removal slack %+.3f ns" \
            $name $::env(MODE) $::env(CORNER) [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $recovery $removal]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "tree_report: FAIL, $failure"
  }
  exit 1
}
puts "tree_report: PASS"
