# Buffer trees by location: grouping, building and sizing

# Each tree is cut into local groups at the bottom (at most max_loads loads,
# no two of them more than max_span apart, Manhattan distance between cell
# centres), and the buffers are grouped the same way, without the span limit,
# up to a root buffer beside the root's driver. Kept trees have dont_touch
# nets, so no later repair splits them; the buffers stay free for sizing.
set ::tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc ::tree_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::tree_span {items} {
  set sums [lmap item $items {expr {[lindex $item 1] + [lindex $item 2]}}]
  set differences [lmap item $items {expr {[lindex $item 1] - [lindex $item 2]}}]
  set sums [lsort -integer $sums]
  set differences [lsort -integer $differences]
  expr {max([lindex $sums end] - [lindex $sums 0], [lindex $differences end] - [lindex $differences 0])}
}

# Recursive cuts across the longer side, sized so that each part still fits
# its share of groups; a group that is too wide is cut again.
proc ::tree_groups {items max_loads max_span} {
  set count [llength $items]
  if {$count <= $max_loads && ($max_span <= 0 || [::tree_span $items] <= $max_span)} {
    return [list $items]
  }
  set groups [expr {max(2, ($count + $max_loads - 1) / $max_loads)}]
  set first_groups [expr {$groups / 2}]
  set first [expr {int(ceil(double($count) * $first_groups / $groups))}]
  set first [expr {max($first, $count - ($groups - $first_groups) * $max_loads)}]
  set first [expr {min($first, $first_groups * $max_loads)}]
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  concat [::tree_groups [lrange $sorted 0 [expr {$first - 1}]] $max_loads $max_span] \
    [::tree_groups [lrange $sorted $first end] $max_loads $max_span]
}

# Loads behind a net, through the buffers that synthesis or an earlier tree
# put there; those buffers and their nets are removed. At 7.76 ns synthesis
# drives the resets through inverters as well, with buffers on the inverted
# side. With pairs set, every inverter on the inverted side goes like a buffer,
# and so do the inverted side's buffers. Its other loads hang straight on the
# first inverter, which stays a load of the tree, or goes too where it has none.
# Only the fast grade's reset trees set pairs (flow/config.mk).
proc ::tree_collapse {block net pairs} {
  set loads {}
  set buffers {}
  set inverters {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    $current setDoNotTouch 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master] && [::tree_free $inst X]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } elseif {$pairs && [regexp {^sg13g2_inv_} $master] && [::tree_free $inst Y]} {
        set inverted [[$inst findITerm Y] getNet]
        set side [list $inverted]
        set others {}
        while {[llength $side]} {
          set side [lassign $side side_net]
          $side_net setDoNotTouch 0
          foreach second [$side_net getITerms] {
            if {[$second isOutputSignal]} continue
            set cell [$second getInst]
            set cell_master [[$cell getMaster] getName]
            if {[regexp {^sg13g2_inv_} $cell_master] && [::tree_free $cell Y]} {
              lappend buffers $cell
              lappend pending [[$cell findITerm Y] getNet]
            } elseif {[regexp {^sg13g2_buf_} $cell_master] && [::tree_free $cell X]} {
              lappend buffers $cell
              lappend side [[$cell findITerm X] getNet]
            } else {
              lappend others $second
            }
          }
        }
        if {[llength $others]} {
          lappend loads $iterm
          foreach other $others {
            if {[$other getNet] ne $inverted} {
              $other disconnect
              $other connect $inverted
            }
          }
        } else {
          lappend inverters $inst
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst [concat $buffers $inverters] {
    set output [::tree_output $inst]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
  }
  list $loads [llength $buffers] [llength $inverters]
}

# A buffer or inverter that a tree may take: not kept, and driving a net
# inside the block
proc ::tree_free {inst pin} {
  set output [$inst findITerm $pin]
  expr {![$inst isDoNotTouch] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0}
}

proc ::tree_output {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm Y] }
  $output getNet
}

proc ::tree_build {block root name max_loads max_span root_x root_y keep {pairs 0}} {
  lassign [::tree_collapse $block $root $pairs] loads removed inverted
  set level [lmap iterm $loads {list $iterm {*}[::tree_point [$iterm getInst]]}]
  set master [[ord::get_db] findMaster [lindex $::tree_masters 0]]
  set depth 0
  set buffers {}
  set span $max_span
  while {1} {
    incr depth
    if {[llength $level] <= $max_loads && $depth > 1} {
      set groups [list $level]
    } else {
      set groups [::tree_groups $level $max_loads $span]
    }
    set top [expr {[llength $groups] == 1 && $depth > 1}]
    set upper {}
    set index 0
    foreach group $groups {
      set buffer [odb::dbInst_create $block $master "${name}_buffer_${depth}_$index"]
      set net [odb::dbNet_create $block "${name}_${depth}_$index"]
      incr index
      if {$top} {
        set x $root_x
        set y $root_y
      } else {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      }
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      foreach item $group {
        [lindex $item 0] connect $net
      }
      $net setDoNotTouch $keep
      lappend buffers $buffer
      lappend upper [list [$buffer findITerm A] $x $y]
    }
    set level $upper
    set span 0
    if {$top} break
  }
  [lindex $level 0 0] connect $root
  $root setDoNotTouch $keep
  puts [format "trees: %s, %d loads, %d buffers in %d levels, %d earlier buffers removed" \
          $name [llength $loads] [llength $buffers] $depth $removed]
  if {$inverted} {
    puts [format "trees: %s, %d inverters of synthesis removed" $name $inverted]
  }
  return $buffers
}

# Sizing on placement estimates
# From the root down, each buffer takes the smallest size at which every load
# of its net sees at most the target slew.
proc ::tree_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc ::tree_size {buffers slew_target} {
  set db [ord::get_db]
  set_extraction_rules_file $::env(ACQ_RCX_RULES)
  estimate_parasitics -placement
  foreach buffer [lreverse $buffers] {
    set net [[$buffer findITerm X] getNet]
    foreach master $::tree_masters {
      $buffer swapMaster [$db findMaster $master]
      if {[::tree_slew $net] <= $slew_target} break
    }
  }
  set worst 0.0
  set counts {}
  foreach buffer $buffers {
    set slew [::tree_slew [[$buffer findITerm X] getNet]]
    if {$slew > $slew_target} {
      error "trees: [$buffer getName] drives a slew of [format %.3f $slew] ns at its largest size, over $slew_target ns"
    }
    set worst [expr {max($worst, $slew)}]
    dict incr counts [[$buffer getMaster] getName]
  }
  puts [format "trees: sized %d buffers (%s), worst slew %.3f ns" [llength $buffers] $counts $worst]
}

# Tree roots
# The core reset is the test-mode multiplexer after its synchronizer, and the
# pclk side is the AND of its two synchronized resets, each of whose
# multiplexers has that gate as its only load, a repair buffer aside.
proc ::tree_plain {name} {
  string map {\\ ""} $name
}

proc ::tree_sync_output {block stage} {
  set flop ""
  foreach inst [$block getInsts] {
    if {[string first $stage [::tree_plain [$inst getName]]] == 0} {
      set flop $inst
    }
  }
  if {$flop eq ""} { error "trees: no register $stage" }
  set pending [list [[$flop findITerm Q] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_mux2_} $master]} {
        return [[[$iterm getInst] findITerm X] getNet]
      }
      if {[regexp {^sg13g2_buf_} $master]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  error "trees: no test-mode multiplexer after $stage"
}

proc ::tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "trees: [$net getName] has no driver"
}

proc ::tree_roots {block prefix} {
  set core [::tree_sync_output $block "${prefix}u_rst_core.stages\[2\]"]
  set net [::tree_sync_output $block "${prefix}u_rst_apb.stages\[2\]"]
  while {1} {
    set gate {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend gate [$iterm getInst] }
    }
    if {[llength $gate] != 1 || ![regexp {^sg13g2_buf_} [[$gate getMaster] getName]]} break
    set net [[$gate findITerm X] getNet]
  }
  if {[llength $gate] != 1 || ![regexp {^sg13g2_and2_} [[$gate getMaster] getName]]} {
    error "trees: the presetn multiplexer does not drive one AND gate"
  }
  list core_reset $core apb_reset [[$gate findITerm X] getNet] scan_en [[$block findBTerm scan_en] getNet]
}

