# Repair behind the clock tree, at the slow and fast corners

# SRAM clock pins one level up
# The tree gives each SRAM clock pin a leaf buffer of its own, which only
# delays it to the registers' arrival. Without it the SRAM is clocked one
# stage early, which gives the read data more time and the write inputs more
# hold, so the buffer is removed and the pin joins the net that fed it.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set clock_pin [$macro findITerm A_CLK]
  set leaf [$clock_pin getNet]
  set loads 0
  set driver ""
  foreach pin [$leaf getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
  }
  if {$loads != 1 || $driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    error "cts_repair: [$macro getName]/A_CLK is not alone behind a leaf buffer"
  }
  set feed [[$driver findITerm A] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $leaf
  $clock_pin connect $feed
  puts "cts_repair: [$macro getName]/A_CLK moved to [$feed getName]"
}

# Free clk registers held back
# The tree builder delays the free clk registers to the gated branches with a
# long trunk, timed on the placement estimate. Routed on Metal4 and Metal5 the
# trunk is about 75 ps faster, so these registers came out early at the slow
# corner. The buffers right below the last one that feeds only them are taken
# one size down, which adds about 65 ps as cell delay that routing keeps.
proc clock_cone {net} {
  set registers 0
  set others 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_antenna} [$master getName]]} continue
    if {[regexp {^sg13g2_buf_} [$master getName]]} {
      lassign [clock_cone [[$inst findITerm X] getNet]] below elsewhere
      incr registers $below
      incr others $elsewhere
    } elseif {[$master isBlock] || [$inst findITerm GCLK] ne "NULL"} {
      incr others
    } else {
      incr registers
    }
  }
  list $registers $others
}

set net [[ord::get_db_block] findNet clk]
set free_registers [lindex [clock_cone $net] 0]
set free_root ""
while {$free_root eq ""} {
  set next ""
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    lassign [clock_cone [[$inst findITerm X] getNet]] registers others
    if {$registers == $free_registers} {
      set next $inst
      if {$others == 0} { set free_root $inst }
    }
  }
  if {$next eq ""} { error "cts_repair: no buffer of the clk tree feeds all $free_registers free registers" }
  set net [[$next findITerm X] getNet]
}

set weaker {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
foreach pin [$net getITerms] {
  if {![$pin isInputSignal]} continue
  set buffer [$pin getInst]
  set master [[$buffer getMaster] getName]
  if {![dict exists $weaker $master]} { error "cts_repair: [$buffer getName] ($master) below [$free_root getName] is no buffer with a weaker size" }
  $buffer swapMaster [[ord::get_db] findMaster [dict get $weaker $master]]
  puts "cts_repair: [$buffer getName] below [$free_root getName] ($free_registers free registers) from $master to [dict get $weaker $master]"
}

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(ACQ_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew, load and fanout first, then setup, then hold with its margin. Global
# routing adds no repair of its own (route.mk), so this is the last one.
repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
