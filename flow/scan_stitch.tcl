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
# Every scan flop and clock gate reads scan_en. The loads are taken in the
# same serpentine order as the chains and cut into groups of eight, each under
# a buffer at its centre, and the buffers are grouped the same way up to the port.
proc ::scan_serpentine {items band_height} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster sg13g2_buf_4]
set level {}
foreach iterm [$scan_enable getITerms] {
  $iterm disconnect
  lappend level [list $iterm {*}[[$iterm getInst] getLocation]]
}
set loads [llength $level]
set buffers 0
while {[llength $level] > 8} {
  set upper {}
  set ordered [::scan_serpentine $level $band_height]
  for {set first 0} {$first < [llength $ordered]} {incr first 8} {
    set group [lrange $ordered $first [expr {$first + 7}]]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buf_$buffers"]
    set net [odb::dbNet_create $block "scan_en_net_$buffers"]
    incr buffers
    set xs [lmap entry $group {lindex $entry 1}]
    set ys [lmap entry $group {lindex $entry 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach entry $group { [lindex $entry 0] connect $net }
    lappend upper [list [$buffer findITerm A] $x $y]
  }
  set level $upper
}
foreach entry $level { [lindex $entry 0] connect $scan_enable }
puts "scan_stitch: $stitched flops in [expr {[llength $clk_chains] + [llength $pclk_chains]}] chains, $buffers buffers on scan_en for $loads loads"

# The new buffers join the supply nets.
global_connect
