# Clock arrival of every clock sink of one core at one corner, with its branch
# and the make-up of its delay (cell against wire)
# Reads LIBS, DEF with LEFS, SPEF, SDC, PREFIX and OUT; writes one tab-separated
# line per sink to OUT. One corner is loaded per session, as in sign-off.
# scripts/clock_branches.py turns the files of two or more corners into the
# branch table.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set prefix $::env(PREFIX)
set root_gates {}
foreach {gate branch} {u_gate_cic cic u_gate_lane lane u_gate_cap cap u_gate_slice slice} {
  dict set root_gates $prefix$gate.u_cell $branch
}

# Arrival of a pin for one edge, late, derates included
proc arrival {name edge} {
  if {[string first / $name] < 0} {
    return [get_property [get_ports $name] arrival_max_$edge]
  }
  get_property [get_pins $name] arrival_max_$edge
}

# Registers on port paths: the capture registers of every timed path from an
# input other than the clocks, and the launch registers of every path to an
# output, in this session's mode
set port_registers {}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk}} { lappend inputs $port }
}
foreach ends [list [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] \
                   [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]] \
        side {endpoint startpoint} {
  foreach end $ends {
    set pin [get_property $end $side]
    if {[get_property $pin is_port]} {
      set pin [get_property $end [expr {$side eq "endpoint" ? "startpoint" : "endpoint"}]]
    }
    if {[get_property $pin is_port]} continue
    dict set port_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
  }
}
puts "clock_branches: [dict size $port_registers] registers on port paths"

# Walk the tree from each root. PATH holds the pins from the root to here and
# whether each carries the root edge inverted; BRANCH is the root gate's
# branch or "free"; GATE is the nearest register-level clock gate.
set out [open $::env(OUT) w]
puts $out [join {clock pin arrival cell_ns wire_ns levels branch gate port_register} "\t"]

proc finish {clock sink path branch gate kind} {
  global out port_registers
  # A rising edge at the sink; the root edge follows from the inversions
  set inverted [lindex $path end 1]
  set cell 0.0
  set wire 0.0
  set previous ""
  set levels 0
  foreach step $path {
    lassign $step pin flipped role
    set edge [expr {$flipped == $inverted ? "rise" : "fall"}]
    set time [arrival $pin $edge]
    if {$previous ne ""} {
      if {$role eq "in"} {
        set wire [expr {$wire + $time - $previous}]
      } else {
        set cell [expr {$cell + $time - $previous}]
        incr levels
      }
    }
    set previous $time
  }
  # With TRACE set, each step of the sinks that match it goes to the log
  if {[info exists ::env(TRACE)] && [string match $::env(TRACE) $sink]} {
    set last ""
    foreach step $path {
      lassign $step pin flipped role
      set edge [expr {$flipped == $inverted ? "rise" : "fall"}]
      set time [arrival $pin $edge]
      set master ""
      if {[string first / $pin] >= 0} {
        set master [[[ord::get_db_block] findInst [file dirname $pin]] getMaster]
        set master [$master getName]
      }
      puts [format "trace %-60s %-18s %-4s %9.4f %+8.4f" $pin $master $edge $time \
        [expr {$last eq "" ? 0 : $time - $last}]]
      set last $time
    }
    puts "trace end $sink"
  }
  set instance [file dirname $sink]
  set on_port [expr {[dict exists $port_registers [string map {\\ {}} $instance]] ? 1 : 0}]
  if {$kind eq "macro"} { set branch "macro" }
  puts $out [join [list $clock $sink [format %.5f $previous] [format %.5f $cell] [format %.5f $wire] \
    $levels $branch $gate $on_port] "\t"]
}

proc walk {clock net path branch gate} {
  global root_gates
  # PATH ends at the net's driver
  set flipped [lindex $path end 1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[regexp {^sg13g2_antenna} $master_name]} continue
    set here [concat $path [list [list $pin $flipped in]]]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set next [concat $here [list [list "[$inst getName]/GCLK" $flipped out]]]
      if {[dict exists $root_gates [$inst getName]]} {
        walk $clock [[$inst findITerm GCLK] getNet] $next [dict get $root_gates [$inst getName]] -
      } else {
        walk $clock [[$inst findITerm GCLK] getNet] $next $branch [$inst getName]
      }
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
      set turn [expr {[string match sg13g2_inv_* $master_name] ? !$flipped : $flipped}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set name "[$inst getName]/[[$output getMTerm] getName]"
          walk $clock [$output getNet] [concat $here [list [list $name $turn out]]] $branch $gate
        }
      }
    } elseif {[$master isBlock]} {
      finish $clock $pin $here $branch $gate macro
    } else {
      finish $clock $pin $here $branch $gate register
    }
  }
}

foreach root {clk pclk} {
  set net [[$block findBTerm $root] getNet]
  walk $root $net [list [list $root 0 out]] [expr {$root eq "clk" ? "free" : "pclk"}] -
}
close $out
puts "clock_branches: wrote $::env(OUT)"
