# Free clk registers held back to the gated branches on the global routes

# The root gates start the gated branches; the free part's register-level
# gates count as free sinks.
set ::root_gates [lmap gate {u_gate_cic u_gate_lane u_gate_cap u_gate_slice} {string cat $::env(ACQ_PREFIX) $gate .u_cell}]

proc is_root_gate {inst} {
  expr {[lsearch -exact $::root_gates [$inst getName]] >= 0}
}

# Buffers and inverters of the tree pass the clock on
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getNet] }
  }
}

# Registers and free-part gates below a net, and the other sinks
proc clock_cone {net} {
  set registers 0
  set others 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_antenna} [$master getName]]} continue
    if {[is_repeater $inst]} {
      lassign [clock_cone [output_net $inst]] below elsewhere
      incr registers $below
      incr others $elsewhere
    } elseif {[$master isBlock] || [is_root_gate $inst]} {
      incr others
    } else {
      incr registers
    }
  }
  list $registers $others
}

# Register clock pins below a net, through buffers and register-level gates
proc register_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_antenna} [$master getName]] || [$master isBlock]} continue
    if {[is_repeater $inst]} {
      lappend pins {*}[register_pins [output_net $inst]]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      if {![is_root_gate $inst]} { lappend pins {*}[register_pins [[$inst findITerm GCLK] getNet]] }
    } else {
      lappend pins [$inst getName]/[[$pin getMTerm] getName]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

set ::block [ord::get_db_block]

# Gap between the free and the gated registers on the global routes
set ::free_pins [register_pins [$::block findNet clk]]
set ::gated_pins {}
foreach gate $::root_gates {
  lappend ::gated_pins {*}[register_pins [[[$::block findInst $gate] findITerm GCLK] getNet]]
}
proc report_gap {when} {
  set free [mean_arrival $::free_pins]
  set gated [mean_arrival $::gated_pins]
  puts [format "free_branch: %s, free registers %.3f ns (%d), gated registers %.3f ns (%d), gap %+.3f ns" \
    $when $free [llength $::free_pins] $gated [llength $::gated_pins] [expr {$gated - $free}]]
  expr {$gated - $free}
}
set gap [report_gap "global routes"]

set weaker {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2
  sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_2}
# Where the free registers are early by more than half a buffer step, the
# buffers right below the last cell that feeds only the free part go one size
# down, about 65 ps at the slow corner.
if {$gap > 0.033} {
  set net [$::block findNet clk]
  set free_registers [lindex [clock_cone $net] 0]
  set free_root ""
  while {$free_root eq ""} {
    set next ""
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![is_repeater $inst]} continue
      lassign [clock_cone [output_net $inst]] registers others
      if {$registers == $free_registers} {
        set next $inst
        if {$others == 0} { set free_root $inst }
      }
    }
    if {$next eq ""} { error "free_branch: no buffer of the clk tree feeds all $free_registers free sinks" }
    set net [output_net $next]
  }

  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set buffer [$pin getInst]
    if {[$buffer isDoNotTouch]} continue
    set master [[$buffer getMaster] getName]
    if {![dict exists $weaker $master]} {
      puts "free_branch: [$buffer getName] ($master) below [$free_root getName] has no weaker size and stays"
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster [dict get $weaker $master]]
    puts "free_branch: [$buffer getName] below [$free_root getName] ($free_registers free sinks) from $master to [dict get $weaker $master]"
  }
  estimate_parasitics -global_routing
  report_gap "after sizing"
}

