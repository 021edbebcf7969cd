# Spare cell groups, fixed at the centres that flow/floorplan.py gives each region

source $::env(ACQ_SPARES_TCL)
set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_micron [$::spare_block getDbUnitsPerMicron]

# The group's mix comes with the centres; each tie cell feeds at most 8 inputs.
set ::spare_tie_loads 8

# Spare flops are clocked behind a root gate that is off while acquisition is
# stopped: the CIC's, the lanes' or the capture side's. Each group takes the
# root gate's net of the register nearest to it among those, so that the tree
# builder takes the spare flops as sinks of a branch that already reaches
# their place.
set prefix $::env(ACQ_PREFIX)
set ::spare_roots {}
foreach gate {u_gate_cic u_gate_lane u_gate_cap} {
  set inst [$::spare_block findInst "${prefix}${gate}.u_cell"]
  if {$inst eq "NULL"} { error "spares: no root gate ${prefix}${gate}.u_cell" }
  dict set ::spare_roots [[$inst findITerm GCLK] getNet] $gate
}
set ::spare_sinks {}
foreach inst [$::spare_block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  # Up through register-level gates to the root gate's net
  while {$net ne "NULL" && ![dict exists $::spare_roots $net]} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || [$driver findITerm GCLK] eq "NULL"} { set net "NULL"; break }
    set net [[$driver findITerm CLK] getNet]
  }
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend ::spare_sinks [list $x $y $net [dict get $::spare_roots $net]]
}
# The nearest such register's root gate and its net
proc ::spare_clock_near {cx cy} {
  set best ""
  set distance 1e18
  foreach sink $::spare_sinks {
    lassign $sink x y net gate
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$d < $distance} {
      set distance $d
      set best [list $net $gate]
    }
  }
  return $best
}
set ::spare_scan_enable [[$::spare_block findBTerm scan_en] getNet]

# Rows by their y, each with its extent in x
set ::spare_rows {}
foreach row [$::spare_block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set ::spare_row_ys [lsort -integer [dict keys $::spare_rows]]
set ::spare_row_height [[[lindex [$::spare_block getRows] 0] getSite] getHeight]

# Boxes that a fixed cell may not overlap: fixed cells, blockages, and the
# groups already placed
set ::spare_taken {}
foreach inst [$::spare_block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$::spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::spare_free {x0 y0 x1 y1} {
  foreach box $::spare_taken {
    lassign $box a b c d
    if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} { return 0 }
  }
  return 1
}

# The row at y under the point x, as {orient site low high}, or empty
proc ::spare_row_at {y x} {
  if {![dict exists $::spare_rows $y]} { return "" }
  foreach row [dict get $::spare_rows $y] {
    lassign $row low high orient site
    if {$x >= $low && $x < $high} { return [list $orient $site $low $high] }
  }
  return ""
}

# Cells split into lines of about equal width, widest first
proc ::spare_lines {cells count} {
  set lines [lrepeat $count {}]
  set widths [lrepeat $count 0]
  foreach cell [lsort -integer -decreasing -index 1 $cells] {
    set index [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset lines $index [concat [lindex $lines $index] [list $cell]]
    lset widths $index [expr {[lindex $widths $index] + [lindex $cell 1]}]
  }
  return [list $lines $widths]
}

# Places of a group's cells near (cx, cy): a block of 2 to 5 lines in
# neighbouring rows, each line centred on cx, moved by whole sites and rows
# until every line lies inside a row and clear of every taken box. Narrow
# rows get more lines before a group moves more than 20 sites.
proc ::spare_fit {cells cx cy} {
  foreach reach {20 200} {
    set places [::spare_try $cells $cx $cy $reach]
    if {$places ne ""} { return $places }
  }
  error "spares: no room for a group at ([expr {$cx / $::spare_micron}], [expr {$cy / $::spare_micron}]) um"
}

proc ::spare_try {cells cx cy reach} {
  set site [lindex [dict get $::spare_rows [lindex $::spare_row_ys 0]] 0 3]
  set nearest [lindex [lsort -integer -index 1 [lmap y $::spare_row_ys {list $y [expr {abs($y - $cy)}]}]] 0 0]
  set home [lsearch -exact $::spare_row_ys $nearest]
  foreach count {2 3 4 5} {
    lassign [::spare_lines $cells $count] lines widths
    foreach drow {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
      set first [expr {$home + $drow - $count / 2}]
      if {$first < 0 || $first + $count > [llength $::spare_row_ys]} continue
      for {set step 0} {$step <= $reach} {incr step} {
        foreach sign {1 -1} {
          if {$step == 0 && $sign < 0} continue
          set places {}
          set fits 1
          set index -1
          foreach line $lines width $widths {
            incr index
            set y [lindex $::spare_row_ys [expr {$first + $index}]]
            set x0 [expr {$cx - $width / 2 + $sign * $step * $site}]
            set row [::spare_row_at $y [expr {$x0 + $width / 2}]]
            if {$row eq ""} { set fits 0; break }
            lassign $row orient pitch low high
            set x0 [expr {$low + round(double($x0 - $low) / $pitch) * $pitch}]
            if {$x0 < $low || $x0 + $width > $high ||
                ![::spare_free $x0 $y [expr {$x0 + $width}] [expr {$y + $::spare_row_height}]]} {
              set fits 0
              break
            }
            set x $x0
            foreach cell $line {
              lassign $cell inst cell_width
              lappend places [list $inst $x $y $orient]
              incr x $cell_width
            }
          }
          if {$fits} { return $places }
        }
      }
    }
  }
  return ""
}

# Tie cells: each net feeds at most eight inputs
proc ::spare_tie {group master pin loads} {
  set cells {}
  set kind [expr {$master eq "sg13g2_tielo" ? "lo" : "hi"}]
  for {set first 0} {$first < [llength $loads]} {incr first $::spare_tie_loads} {
    set index [llength $cells]
    set tie [odb::dbInst_create $::spare_block [$::spare_db findMaster $master] "${group}_tie${kind}_$index"]
    set net [odb::dbNet_create $::spare_block "${group}_${kind}_$index"]
    [$tie findITerm $pin] connect $net
    foreach load [lrange $loads $first [expr {$first + $::spare_tie_loads - 1}]] {
      $load connect $net
    }
    $net setDoNotTouch 1
    lappend cells $tie
  }
  return $cells
}

set list [open $::env(RESULTS_DIR)/spares.tsv w]
puts $list "# Generated by flow/spares.tcl: spare cells as placed (name, master, x and y in DBU, orientation)"
set groups 0
set created 0
set branches {}
foreach group $::spare_groups {
  lassign $group region gx gy
  set cx [expr {round($gx * $::spare_micron)}]
  set cy [expr {round($gy * $::spare_micron)}]
  set name [format "spare_%d_%d" [expr {round($gx)}] [expr {round($gy)}]]
  lassign [::spare_clock_near $cx $cy] clock gate
  dict incr branches $gate
  set cells {}
  set low {}
  set high {}
  set untouched {}
  foreach {master count} $::spare_mix {
    regsub {^sg13g2_(.*)_[0-9]+$} $master {\1} kind
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $::spare_block [$::spare_db findMaster $master] "${name}_${kind}_$k"]
      if {[$inst findITerm SCD] ne "NULL"} {
        # A flop: constant data, never reset, shifted with the others
        lappend low [$inst findITerm D]
        lappend high [$inst findITerm RESET_B]
        [$inst findITerm SCE] connect $::spare_scan_enable
        [$inst findITerm CLK] connect $clock
      } else {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} { lappend low $pin }
        }
        lappend untouched $inst
      }
      lappend cells $inst
    }
  }
  # Gates and ties are kept as they are once connected; the flops stay free
  # for the tree builder.
  foreach tie [concat [::spare_tie $name sg13g2_tielo L_LO $low] [::spare_tie $name sg13g2_tiehi L_HI $high]] {
    lappend untouched $tie
    lappend cells $tie
  }
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  set sized [lmap inst $cells {list $inst [[$inst getMaster] getWidth]}]
  foreach place [::spare_fit $sized $cx $cy] {
    lassign $place inst x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts $list [join [list [$inst getName] [[$inst getMaster] getName] $x $y $orient] "\t"]
    incr created
  }
  incr groups
}
close $list
puts "spares: $created cells in $groups groups, [llength $::spare_groups] planned; groups clocked behind [join [lmap {gate count} $branches {string cat "$gate $count"}] {, }]"
