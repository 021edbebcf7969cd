# Two clock gates on every register's clock path
# A gated register reaches clk through two latch-based gates: its unit's root
# gate (u_gate_cic, _lane, _cap, _slice) and a register-level gate. The free
# registers went through none, and each root branch's own registers through
# one. The tree builder balances the branches at the slow corner, where a
# gate's delay is the same as that of the buffers that stand in for it; at the
# fast corner a gate's delay shrinks by a factor of 2.2 and a clock buffer's by
# 2.5 to 3.3, so a branch with two gates arrived up to 80 ps after one with
# none (runs/clock_skew_2_0.rst). Here every register path gets the same
# make-up: the free part goes behind a root gate of its own, and the registers
# that a root gate (or that one) drives straight get a register-level gate.
# The added gates are the design's own gate cell with the enable tied high
# and the test enable tied low, so each passes the clock always; no register
# sees a different clock edge. SRAM clock pins and pclk stay as they are.
# The new gates are placed here, after global placement: the free root gate
# beside the other root gates and each register-level one at the centroid of
# its loads (place_gates.tcl), and detailed placement legalizes them.

# The flow sources this file inside a procedure, so what the procedures below
# share is global.
set block [ord::get_db_block]
set db [ord::get_db]
set ::balance_masters [list [$db findMaster sg13g2_slgcp_1] [$db findMaster sg13g2_tiehi] [$db findMaster sg13g2_tielo]]
set prefix $::env(ACQ_PREFIX)

# Gate NAME, driving a new net NAME_clk from the net SOURCE at X Y
proc balance_gate {name source x y} {
  set block [ord::get_db_block]
  lassign $::balance_masters gate_master high_master low_master
  set gate [odb::dbInst_create $block $gate_master $name]
  set high [odb::dbInst_create $block $high_master ${name}_enable]
  set low [odb::dbInst_create $block $low_master ${name}_test]
  set enable [odb::dbNet_create $block ${name}_enable]
  set test [odb::dbNet_create $block ${name}_test]
  set clock [odb::dbNet_create $block ${name}_clk]
  $clock setSigType CLOCK
  [$high findITerm L_HI] connect $enable
  [$gate findITerm GATE] connect $enable
  [$low findITerm L_LO] connect $test
  [$gate findITerm SCE] connect $test
  [$gate findITerm CLK] connect $source
  [$gate findITerm GCLK] connect $clock
  foreach inst [list $gate $high $low] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $gate
}

# Loads of a clock net: other gates, SRAM clock pins and register clock pins
proc clock_loads {net} {
  set gates {}
  set registers {}
  set others {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[$inst findITerm GCLK] ne "NULL" && [[$pin getMTerm] getName] eq "CLK"} {
      lappend gates $pin
    } elseif {[[$inst getMaster] isBlock] || [regexp {^sg13g2_antenna} [[$inst getMaster] getName]]} {
      lappend others $pin
    } else {
      lappend registers $pin
    }
  }
  list $gates $registers $others
}

proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# The root gates, and where they stand
set roots {}
set x 0
set y 0
foreach {gate branch} {u_gate_cic cic u_gate_lane lane u_gate_cap cap u_gate_slice slice} {
  set inst [$block findInst $prefix$gate.u_cell]
  if {$inst eq "NULL"} { error "balance_gates: no root gate $prefix$gate.u_cell" }
  lappend roots $inst $branch
  set location [$inst getLocation]
  incr x [lindex $location 0]
  incr y [lindex $location 1]
}
set x [expr {$x / 4}]
set y [expr {$y / 4}]

# The free part behind a root gate of its own, beside the others
set clk [[$block findBTerm clk] getNet]
lassign [clock_loads $clk] gates registers others
set free_gates {}
foreach pin $gates {
  if {[lsearch -exact [dict keys $roots] [$pin getInst]] < 0} { lappend free_gates $pin }
}
set free_root [balance_gate clk_balance_root $clk $x $y]
move_pins [concat $free_gates $registers] [[$free_root findITerm GCLK] getNet]
puts "balance_gates: clk_balance_root takes [llength $free_gates] gates and [llength $registers] registers of the free part"
dict set roots $free_root free

# A register-level gate for the registers that each root gate drives straight
# (one gate for each branch: a gate for each unit left the builder more
# trees to balance and spread the slow corner wider, runs/clock_skew_2_0.rst)
set added 1
dict for {root branch} $roots {
  set net [[$root findITerm GCLK] getNet]
  lassign [clock_loads $net] gates registers others
  if {[llength $registers] == 0} continue
  # At the centroid of its registers, as place_gates.tcl puts every
  # register-level gate, with its tie cells beside it
  set x 0
  set y 0
  foreach pin $registers {
    set box [[$pin getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $registers]
  set gate [balance_gate clk_balance_$branch $net [expr {$x / $count}] [expr {$y / $count}]]
  move_pins $registers [[$gate findITerm GCLK] getNet]
  incr added
  puts "balance_gates: clk_balance_$branch takes $count registers of the $branch branch ([llength $gates] gates and [llength $others] SRAM pins stay)"
}
puts "balance_gates: $added gates added"
