# Clock insertion and skew of one core, by branch, in one mode at one corner
# Reads LIBS, ODB or DEF (with LEFS), SDC, and SPEF if the layout is routed;
# writes one line per branch and per SRAM, and fails past MAX_SKEW or OFFSET.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set max_skew $::env(MAX_SKEW)
lassign $::env(OFFSET) earliest latest
# Root gates, under the core's instance prefix (PREFIX)
set prefix [expr {[info exists ::env(PREFIX)] ? $::env(PREFIX) : ""}]
set gates {}
foreach {gate branch} {u_gate_cic cic_clk u_gate_lane lane_clk u_gate_cap cap_clk u_gate_slice slice_clk} {
  lappend gates $prefix$gate.u_cell $branch
}

# Sinks by branch
# The tree is walked from each root through its buffers, inverters and
# register-level clock gates. A root clock gate starts a branch of its own;
# every other load but an antenna diode is a sink.
proc walk {net branch} {
  global sinks gates cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $gates [$inst getName]]} {
      walk [[$inst findITerm GCLK] getNet] [dict get $gates [$inst getName]]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      dict incr cells $branch
      walk [[$inst findITerm GCLK] getNet] $branch
    } elseif {[regexp {^sg13g2_antenna} [$master getName]]} {
      continue
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      dict incr cells $branch
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { walk [$out getNet] $branch }
      }
    } else {
      dict lappend sinks $branch [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set sinks {}
set cells {}
foreach root {clk pclk} {
  walk [$block findNet $root] $root
}

# Late arrival of the rising edge, derates included
proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

set failures 0
puts [format "%-10s %-7s %-10s %6s %6s %8s %8s %8s %8s" mode corner branch cells sinks min max mean skew]
foreach branch {clk cic_clk lane_clk cap_clk slice_clk pclk} {
  set times {}
  foreach pin [dict get $sinks $branch] {
    if {[string match *u_macro/* $pin]} continue
    lappend times [arrival $pin]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  dict set means $branch $mean
  puts [format "%-10s %-7s %-10s %6d %6d %8.3f %8.3f %8.3f %8.3f" $::env(MODE) $::env(CORNER) $branch \
    [dict get $cells $branch] [llength $times] $low $high $mean $skew]
  if {$skew > $max_skew} {
    puts "clock_report: FAIL $branch skew [format %.3f $skew] ns over $max_skew ns"
    incr failures
  }
}

# SRAM clock pins against the registers that capture their read data
# Repair may have put buffers between a data pin and its register.
proc captures {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D"} {
      lappend found [$inst getName]/CLK
    } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend found {*}[captures [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach pin [captures [$iterm getNet]] {
      lappend captures [arrival $pin]
    }
  }
  set capture [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
  set macro [arrival [$inst getName]/A_CLK]
  set offset [expr {$macro - $capture}]
  puts [format "%-10s %-7s %-34s %8.3f against %3d capture registers at %8.3f, offset %+.3f" \
    $::env(MODE) $::env(CORNER) [$inst getName] $macro [llength $captures] $capture $offset]
  if {$offset < $earliest || $offset > $latest} {
    puts "clock_report: FAIL [$inst getName] is clocked [format %+.3f $offset] ns from its capture registers, outside $earliest to $latest ns"
    incr failures
  }
}

if {$failures} {
  error "clock_report: $failures failures"
}
puts "clock_report: PASS"
