# Scan chains stitched by location after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set clk_chains {0 1 2 3 4 5 6}
set pclk_chains {7}
set band_height [expr {40.0 * [$block getDbUnitsPerMicron]}]

# Spare groups first, so that their flops join the chains and scan_en
source [file join $::env(ACQ_FLOW_DIR) spares.tcl]

proc ::scan_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set input $iterm }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Flops by clock root
# Gated clocks count as clk: chains 0 to 6 take clk, chain 7 takes pclk.
set domain {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [::scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk pclk}} {
    error "scan_stitch: [$inst getName] is clocked from '$root', not clk or pclk"
  }
  dict set domain $inst $root
}

# Pure shift pairs
# A flop whose Q feeds only the D pin of one other flop (a synchronizer stage)
# is stitched right before that flop, so a synchronizer's first stage never
# drives a second flop or ends a chain.
set next {}
set previous {}
dict for {inst root} $domain {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL" || [llength [$q getBTerms]] > 0} continue
  set sinks [$q getITerms]
  if {[llength $sinks] != 2} continue
  foreach iterm $sinks {
    set other [$iterm getInst]
    if {$other eq $inst} continue
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain $other]
        && [dict get $domain $other] eq $root && ![dict exists $previous $other]} {
      dict set next $inst $other
      dict set previous $other $inst
    }
  }
}

# Segments, each headed by a flop with no shift predecessor
# A closed ring of shift pairs has no such head, so it is opened at any flop.
set segments {clk {} pclk {}}
set placed {}
set heads {}
foreach inst [dict keys $domain] {
  if {![dict exists $previous $inst]} { lappend heads $inst }
}
lappend heads {*}[dict keys $domain]
foreach inst $heads {
  if {[dict exists $placed $inst]} continue
  set members [list $inst]
  dict set placed $inst 1
  set member $inst
  while {[dict exists $next $member] && ![dict exists $placed [dict get $next $member]]} {
    set member [dict get $next $member]
    lappend members $member
    dict set placed $member 1
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / $band_height)}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend segments [dict get $domain $inst] [list $band $key $members]
}

# Serpentine order over bands of rows, cut into chains of equal length
proc ::scan_cut {segments count} {
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $segments]]
  set total 0
  foreach segment $ordered { incr total [llength [lindex $segment 2]] }
  set chains {}
  set chain {}
  set done 0
  foreach segment $ordered {
    set members [lindex $segment 2]
    lappend chain {*}$members
    incr done [llength $members]
    if {$done >= $total * ([llength $chains] + 1) / $count && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

proc ::scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  return $bterm
}

set stitched 0
foreach {root numbers} [list clk $clk_chains pclk $pclk_chains] {
  set chains [::scan_cut [dict get $segments $root] [llength $numbers]]
  foreach number $numbers chain $chains {
    if {![llength $chain]} { error "scan_stitch: chain $number is empty" }
    set source [[::scan_port_net $block "scan_in\[$number\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SCD] connect $source
      set q [$inst findITerm Q]
      set source [$q getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_q_$stitched"]
        $q connect $source
      }
      incr stitched
    }

    # The RTL ties the scan output low: drop the tie and hang the port on the last Q.
    set port [::scan_port_net $block "scan_out\[$number\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $driver }
    }
    $port disconnect
    $port connect $source
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
    puts "scan_stitch: chain $number on $root, [llength $chain] flops"
  }
}

# Buffer tree on scan_en
# Every scan flop and clock gate reads scan_en. A first tree by location keeps
# the placer from seeing one net of every flop; trees.tcl builds it again on
# the global placement.
source [file join $::env(ACQ_FLOW_DIR) tree_build.tcl]
set scan_enable [[$block findBTerm scan_en] getNet]
set points [lmap iterm [$scan_enable getITerms] {::tree_point [$iterm getInst]}]
set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
::tree_build $block $scan_enable scan_en 8 [expr {90 * [$block getDbUnitsPerMicron]}] $x $y 0
puts "scan_stitch: $stitched flops in [expr {[llength $clk_chains] + [llength $pclk_chains]}] chains"

# The new buffers join the supply nets.
global_connect
