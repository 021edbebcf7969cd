# Hand-off views of the final layout: abstract LEF, Liberty of one corner, or constraints
foreach lef $::env(LEFS) {
  read_lef $lef
}
if {$::env(VIEW) ne "lef"} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT).abstract

  # Antenna areas of each signal pin
  # The abstract counts only the cell pins that the wiring reaches, so we sum
  # them again over every pin of the net, the antenna diodes included.
  set antenna {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach pin [$net getITerms] {
      set mterm [$pin getMTerm]
      foreach pair [$mterm getDiffArea] {
        set diff [expr {$diff + [lindex $pair 0]}]
      }
      if {[$pin isInputSignal] && [$mterm hasDefaultAntennaModel]} {
        foreach pair [[$mterm getDefaultAntennaModel] getGateArea] {
          set gate [expr {$gate + [lindex $pair 0]}]
        }
      }
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    dict set antenna [$bterm getName] [list $gate $diff [[$box getTechLayer] getName]]
  }

  # Abstract with those areas in place of its own
  set file [open $::env(OUT).abstract]
  set lines [split [string trimright [read $file]] \n]
  close $file
  set text {}
  set pin ""
  set changed 0
  set stated 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^  END } $line]} {
      set pin ""
    }
    if {![dict exists $antenna $pin]} {
      lappend text $line
      continue
    }
    lassign [dict get $antenna $pin] gate diff layer
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind value]} {
      set own [expr {$kind eq "GATE" ? $gate : $diff}]
      if {abs($own - $value) > 0.0001} {
        incr changed
      }
      continue
    }
    lappend text $line
    if {[regexp {^\s+USE SIGNAL ;} $line]} {
      if {$diff > 0} {
        lappend text [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
      }
      if {$gate > 0} {
        lappend text [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
      }
      incr stated
    }
  }
  set file [open $::env(OUT) w]
  puts $file [join $text \n]
  close $file
  file delete $::env(OUT).abstract
  puts "handoff lef: antenna areas on $stated signal pins, $changed figures differ from the abstract's own"
  exit
}

read_spef $::env(SPEF)
set ::clock_tree_built 1
# The chip times its own drivers into our pins, so a timing model is written
# without them; a driving cell here would be counted into every arc.
if {$::env(VIEW) eq "lib"} {
  set ::handoff_model 1
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {$::env(VIEW) eq "sdc"} {
  write_sdc $::env(OUT)
  exit
}

# Mean clock arrival at the registers, which the port budgets count from
foreach clock {clk pclk} {
  puts [format "handoff lib %s: %s mean arrival %.3f ns" $::env(CORNER) $clock [mean_clock_arrival $clock]]
}

# Own slack of every port at its budget, for the check against the model
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} {
    continue
  }
  foreach check {setup hold} delay {max min} {
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    foreach end $ends {
      puts [format "own %s: %s %s slack %.4f" $::env(CORNER) $name $check [sta::time_sta_ui [$end slack]]]
    }
  }
}

# Derates of the clock paths doubled for the model
# Our own timing launches an input from a reference register whose clock is
# derated early for hold and late for setup, while the chip counts the budget
# from the plain mean arrival. The model's check arcs take the derates of the
# capturing clock, so another 5% there stands in for the reference's own.
set_timing_derate -early -clock -cell_delay 0.90
set_timing_derate -late -clock -cell_delay 1.10
set_timing_derate -early -clock -net_delay 0.90
set_timing_derate -late -clock -net_delay 1.10

# The clock-to-output arcs stay plain delays here. The Makefile then moves each
# output's arcs to the own slack above for the check this corner is used for.
write_timing_model -library_name [[ord::get_db_block] getName]_$::env(CORNER) $::env(OUT)
