# Setup slack by class of path at one corner, with the worst path of each class

foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Placed database, or routed layout with its SPEF
# A routed layout without parasitics would be timed on bare pins, so a missing
# or foreign SPEF stops the report.
if {[info exists ::env(DEF)]} {
  if {![info exists ::env(SPEF)]} {
    error "path_classes: a routed layout (DEF) needs its SPEF"
  }
  if {![file readable $::env(SPEF)]} {
    error "path_classes: cannot read the SPEF $::env(SPEF)"
  }
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  set design [[ord::get_db_block] getName]
  set spef_design [string trim [lindex [exec grep -m1 {^\*DESIGN} $::env(SPEF)] 1] \"]
  if {$spef_design ne $design} {
    error "path_classes: $::env(SPEF) is the SPEF of $spef_design, not of $design"
  }
  # The SPEF's own hierarchy divider, where the timer has that setting
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
  set divider_set [expr {![catch {sta::set_path_divider $divider}]}]
  read_spef $::env(SPEF)
  if {$divider_set} {
    sta::set_path_divider /
  }
  set ::clock_tree_built 1
  set parasitics "SPEF $::env(SPEF)"
  set layout "DEF $::env(DEF)"
} else {
  read_db $::env(ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
  set layout "ODB $::env(ODB)"
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

foreach clock {clk pclk} {
  if {![llength [get_clocks -quiet $clock]]} {
    error "path_classes: $::env(SDC) defines no clock $clock"
  }
}

# Objects by name under the core's prefix
# Each lookup fails where nothing matches, so a class that names a unit or pin
# that the netlist lacks stops the report with that class's name.
set prefix [expr {[info exists ::env(PREFIX)] ? $::env(PREFIX) : ""}]
set register_names {}
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}

proc cells {pattern} {
  set found [get_cells -quiet $::prefix$pattern]
  if {![llength $found]} { error "no cell matches $::prefix$pattern" }
  return $found
}

proc registers {pattern} {
  set found {}
  foreach cell [cells $pattern] {
    if {[dict exists $::register_names [get_full_name $cell]]} { lappend found $cell }
  }
  if {![llength $found]} { error "no register matches $::prefix$pattern" }
  return $found
}

proc macros {pattern} {
  set found [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_*" $::prefix$pattern]
  if {![llength $found]} { error "no SRAM macro matches $::prefix$pattern" }
  return $found
}

proc pins {cells pattern} {
  set found [get_pins -quiet -of_objects $cells -filter "name =~ $pattern"]
  if {![llength $found]} { error "no pin $pattern on [llength $cells] cells" }
  return $found
}

proc port {name} {
  set found [get_ports -quiet $name]
  if {![llength $found]} { error "no port $name" }
  return $found
}

# Clock gate enables
set root_gates {u_gate_cic.u_cell u_gate_lane.u_cell u_gate_cap.u_cell u_gate_slice.u_cell}

proc root_gates {} {
  set found {}
  foreach gate $::root_gates {
    lappend found {*}[cells $gate]
  }
  pins $found GATE
}

proc register_gates {} {
  set roots [lmap gate $::root_gates { string cat $::prefix $gate }]
  set found {}
  foreach cell [cells *u_gate*.u_cell] {
    if {[get_full_name $cell] ni $roots} { lappend found $cell }
  }
  pins $found GATE
}

# Classes
# Each option's value is a script that returns its objects. A class may share
# paths with another, and an endpoint whose worst path is in no class is
# counted under "other".
set classes {}
proc class {name args} {
  lappend ::classes $name $args
}

class "ring read" -from {macros u_ring.u_bank*} -through {pins [macros u_ring.u_bank*] A_DOUT*}
class "history read" -from {macros u_hist*} -through {pins [macros u_hist*] A_DOUT*}
class "FIFO read" -from {macros u_out.u_fifo.*} -through {pins [macros u_out.u_fifo.*] A_DOUT*}

# SRAM inputs by macro
# The history and FIFO macros write whole words, so their A_BM pins are tied
# and have no mask class.
foreach {macro pattern} {bank0 u_ring.u_bank0.* bank1 u_ring.u_bank1.* hist0 u_hist0.* hist1 u_hist1.* fifo u_out.u_fifo.*} {
  class "$macro address" -to "pins \[macros $pattern\] A_ADDR*"
  class "$macro enables" -to "pins \[macros $pattern\] A_?EN"
  class "$macro data" -to "pins \[macros $pattern\] A_DIN*"
  if {[string match bank* $macro]} {
    class "$macro mask" -to "pins \[macros $pattern\] A_BM*"
  }
}

class "lane multiply" -to {concat [registers u_lane*partial_*] [registers u_lane*product*]}
class "48-bit accumulate" -to {registers u_lane*accumulator*}

# Stall flag
# The lanes and history macros are held by u_gate_lane, so the flag's one-cycle
# path to them ends at that gate's enable.
class "stall to lane gate" -from {registers u_ring.stall*} -to {pins [cells u_gate_lane.u_cell] GATE}
class "stall, all endpoints" -from {registers u_ring.stall*}

class "root gate enables" -to {root_gates}
class "register gate enables" -to {register_gates}
class "tready to gate enables" -from {port m_axis_tready} -to {concat [root_gates] [register_gates]}
class "tready to registers" -from {port m_axis_tready} -to {all_registers -cells}

class "compressor" -from {registers u_comp.*} -to {registers u_comp.*}
class "packer and arbiter" -to {registers u_pack.*}
class "CIC" -to {registers u_cic.*}

class "APB clk to pclk" -from {get_clocks clk} -to {get_clocks pclk}
class "APB pclk to clk" -from {get_clocks pclk} -to {get_clocks clk}
class "APB inside pclk" -from {get_clocks pclk} -to {get_clocks pclk}

# Worst path and slack of every endpoint
# Path groups are searched one by one, so an endpoint can come back once per
# group; the first one is kept, which the sort makes the worst.
proc endpoints {options} {
  set found {}
  foreach end [find_timing_paths -path_delay max {*}$options -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack] {
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $found $pin]} {
      dict set found $pin [list [get_property $end slack] $end]
    }
  }
  return $found
}

# Cells of a path with their delays
# A path's points begin at the launching cell's output, so the clock's arrival
# at that cell is taken from the path's own report, at the first line of that
# cell (its clock pin). Every other cell's delay runs from its input pin, with
# the wire in front of it given apart.
proc launch_clock {end options} {
  set start [get_property $end startpoint]
  set launch [get_full_name [$start instance]]
  set through [dict filter $options key -through]
  with_output_to_variable text {
    report_checks -path_delay max -from [$start instance] {*}$through -to [get_property $end endpoint] -format full -digits 6
  }
  foreach line [split $text \n] {
    lassign [regexp -all -inline {\S+} $line] delay time edge pin
    if {$edge in {^ v} && [string first $launch/ $pin] == 0} {
      return $time
    }
  }
  error "path_classes: no clock pin of $launch in the report of its path to [get_full_name [get_property $end endpoint]]"
}

proc stages {end options} {
  set stages {}
  set input ""
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port]} {
      set previous $arrival
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set wire [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
      set input $arrival
      continue
    }
    set inst [$pin instance]
    if {$input eq ""} {
      set input [launch_clock $end $options]
      set wire 0.0
    }
    lappend stages [list [get_full_name $inst] [get_property $inst ref_name] $wire [expr {$arrival - $input}] $arrival]
    set previous $arrival
    set input ""
  }
  return $stages
}

proc clock_name {clock} {
  expr {$clock eq "" ? "none" : [get_name $clock]}
}

# Class rows
set all [endpoints {}]
set rows {}
set classified {}
foreach {name options} $classes {
  set resolved {}
  foreach {option script} $options {
    if {[catch {uplevel #0 $script} objects]} {
      error "path_classes: class \"$name\": $objects"
    }
    lappend resolved $option $objects
  }
  set found [endpoints $resolved]
  if {![dict size $found]} {
    error "path_classes: class \"$name\" matches no path"
  }
  dict for {pin entry} $found {
    if {abs([lindex $entry 0] - [lindex [dict get $all $pin] 0]) < 1e-6} {
      dict set classified $pin 1
    }
  }
  lappend rows $name $found $resolved
}

set other {}
dict for {pin entry} $all {
  if {![dict exists $classified $pin]} {
    dict set other $pin $entry
  }
}
lappend rows other $other {} all $all {}

# Tables
set out $::env(OUT)
set table [open $out.tsv w]
set paths [open ${out}_paths.txt w]
set clk_period [get_property [get_clocks clk] period]
set pclk_period [get_property [get_clocks pclk] period]
set clk_endpoints 0
dict for {pin entry} $all {
  if {[clock_name [get_property [lindex $entry 1] endpoint_clock]] eq "clk"} { incr clk_endpoints }
}
foreach file [list $table $paths] {
  puts $file "# layout $layout"
  puts $file "# parasitics $parasitics"
  puts $file "# sdc $::env(SDC)"
  puts $file [format "# clk_period %.3f" $clk_period]
  puts $file [format "# pclk_period %.3f" $pclk_period]
  puts $file "# clk_endpoints $clk_endpoints"
}
puts $table [join {class endpoints failing worst tns cells startpoint endpoint path} \t]

foreach {name found options} $rows {
  set failing 0
  set total 0.0
  dict for {pin entry} $found {
    set slack [lindex $entry 0]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  if {![dict size $found]} {
    puts $table [join [list $name 0 0 - 0.000 0 - - -] \t]
    puts $paths "\n$name: no endpoint"
    continue
  }
  set worst [lindex [dict values $found] 0 1]
  set stages [stages $worst $options]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set compact [join [lmap stage $stages { format "%s %.3f" [lindex $stage 1] [lindex $stage 3] }] ", "]
  puts $table [join [list $name [dict size $found] $failing [format %.3f [get_property $worst slack]] \
    [format %.3f $total] [llength $stages] $start $end $compact] \t]

  puts $paths ""
  puts $paths [format "%s: slack %+.3f ns, %d endpoints, %d below zero, worst path through %d %s" \
    $name [get_property $worst slack] [dict size $found] $failing [llength $stages] \
    [expr {[llength $stages] == 1 ? "cell" : "cells"}]]
  puts $paths "  from $start ([clock_name [get_property $worst startpoint_clock]])"
  puts $paths "  to   $end ([clock_name [get_property $worst endpoint_clock]])"
  puts $paths [format "  %7s %7s %8s  %s" wire cell arrival instance]
  foreach stage $stages {
    lassign $stage inst master wire delay arrival
    puts $paths [format "  %7.3f %7.3f %8.3f  %s (%s)" $wire $delay $arrival $inst $master]
  }
  puts $paths [format "  arrival %.3f, required %.3f" [get_property $worst arrival] [get_property $worst required]]
}

# Endpoints in no class, by unit
set units {}
dict for {pin entry} $other {
  set local [expr {[string first $prefix $pin] == 0 ? [string range $pin [string length $prefix] end] : $pin}]
  set inst [file dirname $local]
  if {$inst eq "."} {
    dict incr units ports
  } elseif {[string first . $inst] < 0 && [string first / $inst] < 0} {
    dict incr units "top level"
  } else {
    dict incr units [lindex [split $inst "./"] 0]
  }
}
puts $paths "\nother, endpoints by unit:"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $paths [format "  %-16s %6d" $unit $count]
}
close $table
close $paths

# Histogram of clk endpoints
# Bins are 0.1 ns wide from -1.5 to +3.0 ns. Slack is binned in tenths of a
# nanosecond, so the edges stay exact.
set low -15
set high 30
set bins [lrepeat [expr {$high - $low}] 0]
set under 0
set over 0
dict for {pin entry} $all {
  lassign $entry slack end
  if {[clock_name [get_property $end endpoint_clock]] ne "clk"} continue
  set tenth [expr {int(floor($slack * 10.0 + 1e-9))}]
  if {$tenth < $low} {
    incr under
  } elseif {$tenth >= $high} {
    incr over
  } else {
    lset bins [expr {$tenth - $low}] [expr {[lindex $bins [expr {$tenth - $low}]] + 1}]
  }
}
set histogram [open ${out}_histogram.tsv w]
puts $histogram "# clk_endpoints $clk_endpoints"
puts $histogram [join {low high endpoints} \t]
puts $histogram [join [list -inf [format %.1f [expr {$low / 10.0}]] $under] \t]
for {set tenth $low} {$tenth < $high} {incr tenth} {
  puts $histogram [join [list [format %.1f [expr {$tenth / 10.0}]] [format %.1f [expr {($tenth + 1) / 10.0}]] \
    [lindex $bins [expr {$tenth - $low}]]] \t]
}
puts $histogram [join [list [format %.1f [expr {$high / 10.0}]] inf $over] \t]
close $histogram

set worst_all [lindex [dict values $all] 0 0]
set total_all 0.0
dict for {pin entry} $all {
  if {[lindex $entry 0] < 0} { set total_all [expr {$total_all + [lindex $entry 0]}] }
}
puts [format "path_classes: %d classes, %d endpoints (%d in clk, %d in no class), WNS %.3f ns, TNS %.3f ns" \
  [expr {[llength $classes] / 2}] [dict size $all] $clk_endpoints [dict size $other] $worst_all $total_all]
puts "path_classes: wrote $out.tsv, ${out}_paths.txt and ${out}_histogram.tsv"
