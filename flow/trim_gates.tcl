# Each register-level gate's tree trimmed to the mean, on the global routes
# With two gates on every register's path (balance_gates.tcl) the branches
# scale alike from corner to corner, so what the tree builder leaves is its
# balance between the gates' trees at the slow corner: the registers behind
# some gates arrive 30 to 70 ps before or after the mean of all clk registers
# (runs/clock_skew_2_0.rst). A buffer ahead of a gate adds about 110 ps there,
# too coarse, so each gate whose registers arrive more than TRIM_MIN before the
# mean has the cells that its own output drives (the first level of its tree)
# resized together, one or two sizes down or one up, whichever lands nearest
# the mean; either way the level slows, so late gates are left alone. Those
# cells drive only this gate's tree, and the gate drives only them, so no
# other register moves (the leaf trim of release 2.0 resized cells whose
# siblings shared their driver, and moved those too). A size stays only if
# the gate's registers end nearer the mean than before, with the slew past
# the first level at most TRIM_SLEW_MAX; every gate's result is printed.

set ::trim_block [ord::get_db_block]
set trim_min 0.010
# Slew at the slow corner past the first level: these are tree cells, not
# register pins, and 0.2 ns there is under 0.15 ns at the typical corner
set trim_slew_max 0.200
set ::trim_sizes {1 2 4 8 16}

proc trim_is_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

# Register clock pins below a net, through buffers and inverters
proc trim_registers {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_antenna} $master] || [[$inst getMaster] isBlock]} continue
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins {*}[trim_registers [$out getNet]]
        }
      }
    } elseif {[trim_is_gate $inst]} {
      return -code error "trim_gates: [$inst getName] lies below another register-level gate"
    } else {
      lappend pins "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
  return $pins
}

proc trim_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Register-level gates: gates whose trees hold registers and no other gate
proc trim_has_gate_below {net} {
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[trim_is_gate $inst]} { return 1 }
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [trim_has_gate_below [$out getNet]]} { return 1 }
      }
    }
  }
  return 0
}

set gates {}
set all_pins {}
foreach inst [$::trim_block getInsts] {
  if {![trim_is_gate $inst]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {[trim_has_gate_below $net]} continue
  set pins [trim_registers $net]
  if {[llength $pins] == 0} continue
  dict set gates $inst $pins
  lappend all_pins {*}$pins
}
set mean [trim_mean $all_pins]
puts [format "trim_gates: %d register-level gates, %d registers, mean clock arrival %.4f ns" \
  [dict size $gates] [llength $all_pins] $mean]

# The cells on a gate's output, and the master of each one size up or down
proc trim_first_level {gate} {
  set cells {}
  foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^sg13g2_antenna} [[$inst getMaster] getName]]} continue
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return {} }
    lappend cells $inst
  }
  return $cells
}

proc trim_step {master step} {
  if {![regexp {^(sg13g2_(?:buf|inv)_)([0-9]+)$} $master -> stem size]} { return "" }
  set index [expr {[lsearch -exact $::trim_sizes $size] + $step}]
  if {$index < 0 || $index >= [llength $::trim_sizes]} { return "" }
  return $stem[lindex $::trim_sizes $index]
}

# Worst slew at the input pins of the cells that a gate's first level drives
proc trim_slew {cells} {
  set worst 0.0
  foreach cell $cells {
    foreach pin [$cell getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      foreach load [[$pin getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
        if {$slew > $worst} { set worst $slew }
      }
    }
  }
  return $worst
}

proc trim_apply {cells masters} {
  foreach cell $cells master $masters {
    $cell swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -global_routing
}

set kept 0
dict for {gate pins} $gates {
  set before [expr {[trim_mean $pins] - $mean}]
  if {$before >= -$trim_min} continue
  set cells [trim_first_level $gate]
  if {[llength $cells] == 0} {
    puts [format "trim_gates: %s at %+.1f ps drives no buffer level, left" [$gate getName] [expr {1000 * $before}]]
    continue
  }
  set start [lmap cell $cells {[$cell getMaster] getName}]
  set best_masters $start
  set best_offset $before
  # A smaller or a larger first level both load or drive the tree more
  # slowly; each is tried and the one nearest the mean kept
  foreach step {-1 1 -2} {
    set masters [lmap master $start {trim_step $master $step}]
    if {"" in $masters} continue
    trim_apply $cells $masters
    set offset [expr {[trim_mean $pins] - $mean}]
    set slew [trim_slew $cells]
    puts [format "trim_gates: %s, %d cells %+d sizes: %+.1f -> %+.1f ps, slew %.1f ps" \
      [$gate getName] [llength $cells] $step [expr {1000 * $before}] [expr {1000 * $offset}] [expr {1000 * $slew}]]
    if {abs($offset) < abs($best_offset) && $slew <= $trim_slew_max} {
      set best_masters $masters
      set best_offset $offset
    }
  }
  trim_apply $cells $best_masters
  if {$best_masters ne $start} {
    incr kept
    puts [format "trim_gates: %s kept at %+.1f ps" [$gate getName] [expr {1000 * $best_offset}]]
  } else {
    puts [format "trim_gates: %s left at %+.1f ps" [$gate getName] [expr {1000 * $before}]]
  }
}
puts [format "trim_gates: %d gates trimmed, mean clock arrival %.4f ns" $kept [trim_mean $all_pins]]
