# Repair behind the clock tree, at the slow and fast corners

# SRAM clock pins one level up
# The tree gives each SRAM clock pin a leaf buffer of its own, which only
# delays it to the registers' arrival. Without it the SRAM is clocked one
# stage early, which gives the read data more time and the write inputs more
# hold, so the buffer is removed and the pin joins the net that fed it. A pin
# behind an inverter or a shared leaf stays where it is, since taking that
# cell out would invert or move other sinks; the clock report still holds its
# offset from the capture registers.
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
    puts "cts_repair: [$macro getName]/A_CLK is not alone behind a leaf buffer and stays on [$leaf getName]"
    continue
  }
  set feed [[$driver findITerm A] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $leaf
  $clock_pin connect $feed
  puts "cts_repair: [$macro getName]/A_CLK moved to [$feed getName]"
}

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(ACQ_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew, load and fanout first, then setup, then hold with its margin. Global
# routing adds no repair of its own (route.mk), so this is the last one.
repair_design
set setup_options {}
if {$::env(ACQ_SETUP_MARGIN) > 0} {
  set setup_options [list -setup_margin $::env(ACQ_SETUP_MARGIN) -skip_size_down]
}
repair_timing -setup -repair_tns 100 -verbose {*}$setup_options
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
