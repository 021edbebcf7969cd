# Every cell and sink of the clk and pclk trees at one corner, stage by stage
# Reads LIBS, LEFS, DEF, SPEF (or PLATFORM_DIR and RULES), SDC and OUT (a file
# name stem); writes
# OUT.nodes.tsv, one line per tree cell (gate, buffer or inverter), and
# OUT.sinks.tsv, one line per clock pin behind the tree. One corner is loaded
# per session, as in sign-off. Arrivals are absolute (late, derates included)
# at the edge that reaches the registers as rising. scripts/clock_trace.py
# turns the files of builds and corners into the trace tables.

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
if {[info exists ::env(SPEF)]} {
  # The SPEF's own hierarchy divider, as sign-off reads it, where the timer
  # has that setting
  set divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  if {[catch {sta::set_path_divider $divider}]} {
    read_spef $::env(SPEF)
  } else {
    read_spef $::env(SPEF)
    sta::set_path_divider /
  }
} else {
  # Without a SPEF, the placement's wire estimates from the extraction rules
  # (RULES), as the tree builder and the repair after it see them
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_extraction_rules_file $::env(RULES)
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::micron [expr {double([$block getDbUnitsPerMicron])}]

proc value {pin what edge} {
  if {[string first / $pin] < 0} {
    return [get_property [get_ports $pin] ${what}_max_$edge]
  }
  get_property [get_pins $pin] ${what}_max_$edge
}

# Centre of an instance or of a port's first pin, in um
proc centre {object} {
  if {[catch {$object getBBox} box]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# Loads of a net that the tree reaches (antenna diodes left out)
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^sg13g2_antenna} [[[$iterm getInst] getMaster] getName]]} continue
    lappend found $iterm
  }
  return $found
}

# Routed length of a net in um (half the perimeter of its pins' box where it
# has no wire, or where the database reader gives no length)
proc length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL" && [string is double -strict [$wire getLength]]} {
    return [expr {[$wire getLength] / $::micron}]
  }
  set box [$net getTermBBox]
  expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $::micron}
}

set nodes [open $::env(OUT).nodes.tsv w]
set sinks [open $::env(OUT).sinks.tsv w]
puts $nodes [join {clock cell master x y parent in_arrival in_slew out_arrival delay fanout length_um load_ff centroid_um} "\t"]
puts $sinks [join {clock pin master x y leaf arrival slew} "\t"]

# NET is driven by PARENT (a cell name, or the clock port); FLIPPED tells
# whether the edge on NET is the inverse of the one at the registers.
proc walk {clock net parent flipped} {
  global nodes sinks
  set here [loads $net]
  foreach iterm $here {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [centre $inst] x y
    set edge [expr {$flipped ? "fall" : "rise"}]
    if {[$inst findITerm GCLK] ne "NULL" || [regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [$inst findITerm GCLK]
      if {$output eq "NULL"} { set output [$inst findITerm Y] }
      if {$output eq "NULL"} { set output [$inst findITerm X] }
      set out_net [$output getNet]
      if {$out_net eq "NULL"} continue
      set turn [expr {[string match sg13g2_inv_* $master] ? !$flipped : $flipped}]
      set out_edge [expr {$turn ? "fall" : "rise"}]
      set out_pin "[$inst getName]/[[$output getMTerm] getName]"
      set in_arrival [value $pin arrival $edge]
      set out_arrival [value $out_pin arrival $out_edge]
      set its_loads [loads $out_net]
      set cx 0.0
      set cy 0.0
      foreach load $its_loads {
        lassign [centre [$load getInst]] lx ly
        set cx [expr {$cx + $lx}]
        set cy [expr {$cy + $ly}]
      }
      set count [llength $its_loads]
      set centroid [expr {$count ? hypot($cx / $count - $x, $cy / $count - $y) : 0.0}]
      # Load in fF where the timer gives a net's capacitance, else -1
      if {[catch {expr {1000.0 * [get_property [get_nets [$out_net getName]] capacitance]}} load]} { set load -1 }
      puts $nodes [join [list $clock [$inst getName] $master [format %.2f $x] [format %.2f $y] $parent \
        [format %.6f $in_arrival] [format %.6f [value $pin slew $edge]] [format %.6f $out_arrival] \
        [format %.6f [expr {$out_arrival - $in_arrival}]] $count [format %.1f [length $out_net]] \
        [format %.2f $load] [format %.1f $centroid]] "\t"]
      walk $clock $out_net [$inst getName] $turn
    } else {
      puts $sinks [join [list $clock $pin $master [format %.2f $x] [format %.2f $y] $parent \
        [format %.6f [value $pin arrival $edge]] [format %.6f [value $pin slew $edge]]] "\t"]
    }
  }
}

foreach root {clk pclk} {
  set port [$block findBTerm $root]
  walk $root [$port getNet] $root 0
}
close $nodes
close $sinks
puts "clock_trace: wrote $::env(OUT).nodes.tsv and $::env(OUT).sinks.tsv"
