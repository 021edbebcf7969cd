# Release 2.2 on the 2.1 standard core: CONFIG.TRIG_BOTH in metal and vias alone
#
# We open the database that 2.1's final stage wrote, find each point of the
# change by register names and structure, and make the change from spare
# cells of 2.1. No cell is added, removed, moved or resized; only pins are
# joined to other nets, and the nets whose pins change are routed again.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set fanout_limit 8
set micron [$block getDbUnitsPerMicron]

set nets_by_name {}
foreach net [$block getNets] {
  dict set nets_by_name [string map {\\ {}} [$net getName]] $net
}

proc find_net {name} {
  if {![dict exists $::nets_by_name $name]} {
    error "metal_trig_both: no net $name"
  }
  return [dict get $::nets_by_name $name]
}

proc name_of {object} {
  return [string map {\\ {}} [$object getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal_trig_both: [name_of $net] has no driving cell"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    error "metal_trig_both: $what is [master_of $inst] ([name_of $inst]), not $pattern"
  }
}

# Inputs of gates, not the pins of registers
proc logic_loads {net} {
  set loads {}
  foreach iterm [input_loads $net] {
    if {![is_register [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "metal_trig_both: [name_of $inst] drives no net"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc read_gate {bit} {
  set flop [[driver [find_net "u_ctrl.reg_rdata\[$bit\]"]] getInst]
  set gate [[driver [[$flop findITerm D] getNet]] getInst]
  expect_master $gate sg13g2_a21oi_1 "the read gate of reg_rdata\[$bit\]"
  return $gate
}

# Register outputs in the combinational fan-in of a net
set fanin_cache {}
proc fanin_registers {net} {
  set key [$net getName]
  if {[dict exists $::fanin_cache $key]} {
    return [dict get $::fanin_cache $key]
  }
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    if {[catch {driver $current} source]} continue
    set from [$source getInst]
    if {[is_register $from]} {
      lappend found [name_of $current]
    } else {
      lappend queue {*}[input_nets $from]
    }
  }
  set found [lsort -unique $found]
  dict set ::fanin_cache $key $found
  return $found
}

# Logic values
# A gate's function comes from its Liberty view, so a net can be evaluated
# for every value of the registers behind it.
set functions {}
proc gate_function {master pin} {
  set key $master/$pin
  if {![dict exists $::functions $key]} {
    set text [get_property [get_lib_pins $key] function]
    if {$text eq ""} {
      error "metal_trig_both: no function for $key"
    }
    if {[string first ' $text] >= 0} {
      error "metal_trig_both: $key has a postfix negation, which this reader does not take"
    }
    set text [string map {* && + ||} $text]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)} text
    dict set ::functions $key $text
  }
  return [dict get $::functions $key]
}

proc net_value {net values} {
  set name [name_of $net]
  if {[dict exists $::memo $name]} {
    return [dict get $::memo $name]
  }
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set source [driver $net]
  set inst [$source getInst]
  if {[is_register $inst]} {
    error "metal_trig_both: $name comes from register [name_of $inst] outside the values given"
  }
  array set v {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set v([pin_name $iterm]) [net_value [$iterm getNet] $values]
    }
  }
  set value [expr [gate_function [master_of $inst] [pin_name $source]]]
  dict set ::memo $name $value
  return $value
}

# Nets in the combinational fan-in of a net, to a given depth
proc fanin_nets {net depth} {
  set found {}
  set level [list $net]
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach current $level {
      if {[catch {driver $current} source] || [is_register [$source getInst]]} continue
      foreach input [input_nets [$source getInst]] {
        if {$input ni $found} {
          lappend found $input
          lappend next $input
        }
      }
    }
    set level $next
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Spare cells
# The list that the flow wrote at placement names every spare; a spare is used
# at most once, and the one nearest the cells that it joins is taken.
set spares {}
set handle [open $::env(SPARE_LIST)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign [split $line "\t"] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_trig_both: spare $name is not in the database"
  }
  dict lappend spares $master $inst
}
close $handle

set used {}
set barred {}
proc take_spare {master role anchors} {
  set best {}
  set best_distance Inf
  foreach inst [dict get $::spares $master] {
    if {[dict exists $::used [$inst getName]] || [dict exists $::barred [$inst getName]]} continue
    set total 0
    foreach anchor $anchors {
      set total [expr {$total + [distance $inst $anchor]}]
    }
    if {$total < $best_distance} {
      set best $inst
      set best_distance $total
    }
  }
  if {$best eq ""} {
    error "metal_trig_both: no free spare $master for $role"
  }
  dict set ::used [$best getName] [list $master $role]
  if {[$best isDoNotTouch]} {
    $best setDoNotTouch 0
  }
  puts [format "metal: %s (%s) for %s, %.1f um from %s" [$best getName] $master $role \
    [expr {$best_distance / double($::micron)}] [join [lmap anchor $anchors {name_of $anchor}] ", "]]
  return $best
}

# Pin changes
# Tie nets are dont_touch and each serves other spares, so the flag is lifted
# only while one pin leaves the net.
set touched {}
proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

proc cut {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  touch $net
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
  } else {
    $iterm disconnect
  }
}

set joins {}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_trig_both: [name_of $inst] has no pin $pin"
  }
  set old [$iterm getNet]
  cut $iterm
  $iterm connect $net
  touch $net
  lappend ::joins [list [name_of $inst] $pin [expr {$old eq "NULL" ? "-" : [name_of $old]}] [name_of $net]]
}

set new_nets {}
proc output_to {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::nets_by_name $name $net
  lappend ::new_nets $net
  join_pin $inst $pin $net
  return $net
}

# Pin spans before the fix, to hold new connections short
set spans_before {}
foreach net [$block getNets] {
  set box [$net getTermBBox]
  dict set spans_before [$net getName] [expr {([$box dx] + [$box dy]) / double($micron)}]
}
set long_net_limit [expr {[info exists ::env(LONG_NET_UM)] ? $::env(LONG_NET_UM) : 400.0}]

global_route -start_incremental

# Points of the change
set host_bit [find_net {u_ctrl.host_wdata[5]}]
set host_bit4 [find_net {u_ctrl.host_wdata[4]}]
set host_bit3 [find_net {u_ctrl.host_wdata[3]}]
set trig_fall [find_net u_ctrl.config_trig_fall]
set trig_enable [find_net u_ctrl.config_trig_enable]
set sample [find_net u_ctrl.trig_sample]
set previous [find_net u_ctrl.trig_previous]
set fall_flop [[driver $trig_fall] getInst]

# Word 0
# ID reads 1 in bit 1 in every release, so the read of reg_rdata[1] holds a
# select of word 0 (host_addr[11:2] = 0). It is found among the address-only
# nets there by its value at every address.
set address_bits {}
for {set bit 2} {$bit < 12} {incr bit} {
  lappend address_bits "u_ctrl.host_addr\[$bit\]"
}
set word_zero {}
set bit1_flop [[driver [find_net {u_ctrl.reg_rdata[1]}]] getInst]
foreach net [fanin_nets [[$bit1_flop findITerm D] getNet] 8] {
  if {[lsort [fanin_registers $net]] ne [lsort $address_bits]} continue
  set polarity {}
  for {set word 0} {$word < 1024} {incr word} {
    set values {}
    for {set bit 0} {$bit < 10} {incr bit} {
      dict set values [lindex $address_bits $bit] [expr {($word >> $bit) & 1}]
    }
    set ::memo {}
    set value [net_value $net $values]
    set seen [expr {$value == ($word == 0) ? "high" : "low"}]
    if {$polarity eq ""} {
      set polarity $seen
    } elseif {$polarity ne $seen} {
      set polarity {}
      break
    }
  }
  if {$polarity ne ""} {
    lappend word_zero [list $net $polarity]
  }
}
if {[llength $word_zero] == 0} {
  error "metal_trig_both: no word-0 select in the read of reg_rdata\[1\]"
}
set word_zero [lindex $word_zero 0]
puts "metal: word 0 select is [name_of [lindex $word_zero 0]] (active [lindex $word_zero 1]), [llength [input_loads [lindex $word_zero 0]]] loads"

# Reserved bits
# Synthesis forms |host_wdata[15:4] once, as a NAND3 of three NOR4s, for both
# CTRL (bits 31:3) and CONFIG (bits 15:4). Bit 5 leaves that NOR4 (its pin
# takes bit 4 a second time), so the shared term becomes CONFIG's, and CTRL
# gets bit 5 back beside bit 3, whose only gate feeds CTRL alone.
set loads [logic_loads $host_bit]
if {[llength $loads] != 1} {
  error "metal_trig_both: host_wdata\[5\] has [llength $loads] logic loads, not 1"
}
set low_pin [lindex $loads 0]
set low_nor [$low_pin getInst]
expect_master $low_nor sg13g2_nor4_1 "the reserved-bit gate of host_wdata\[5\]"
if {$host_bit4 ni [input_nets $low_nor]} {
  error "metal_trig_both: host_wdata\[4\] is not an input of [name_of $low_nor]"
}
set any_net [output_net [[lindex [logic_loads [output_net $low_nor]] 0] getInst]]
set loads [logic_loads $host_bit3]
if {[llength $loads] != 1} {
  error "metal_trig_both: host_wdata\[3\] has [llength $loads] logic loads, not 1"
}
set ctrl_pin [lindex $loads 0]
set ctrl_gates [lmap load [logic_loads [output_net [$ctrl_pin getInst]]] {$load getInst}]
set shared [lmap load [logic_loads $any_net] {
  expr {[$load getInst] in $ctrl_gates ? [$load getInst] : [continue]}
}]
if {[llength $shared] != 1 || [llength [logic_loads $any_net]] != 2} {
  error "metal_trig_both: [name_of $any_net] does not split into one CTRL and one CONFIG branch beside host_wdata\[3\]"
}
join_pin $low_nor [pin_name $low_pin] $host_bit4
set ctrl_or [take_spare sg13g2_or2_1 "CTRL's reserved bits 3 and 5" [list [$ctrl_pin getInst] [driver $host_bit3] [driver $host_bit]]]
join_pin $ctrl_or A $host_bit3
join_pin $ctrl_or B $host_bit
output_to $ctrl_or X metal_ctrl_reserved_low
join_pin [$ctrl_pin getInst] [pin_name $ctrl_pin] [find_net metal_ctrl_reserved_low]

# Edge gates
# The edge gates read TRIG_FALL where both samples meet it. With TRIG_FALL
# replaced by trig_previous they give trig_sample ^ trig_previous, so one
# multiplexer in front of them makes the both-edge event.
set edge_pins {}
foreach load [logic_loads $trig_fall] {
  set gate [$load getInst]
  set reach [input_nets $gate]
  foreach net [input_nets $gate] {
    if {![catch {driver $net} source] && ![is_register [$source getInst]]} {
      lappend reach {*}[input_nets [$source getInst]]
    }
  }
  if {$sample in $reach && $previous in $reach} {
    lappend edge_pins $load
  }
}
if {[llength $edge_pins] == 0} {
  error "metal_trig_both: no edge gate reads TRIG_FALL"
}
# Configuration bit
# A spare flop is clocked behind a root gate that is off while acquisition is
# stopped, and CONFIG is written while stopped, so the flop moves onto a leaf
# of the configuration gate, beside TRIG_FALL, and takes host_wdata[5] as it
# is. It keeps its scan chain and scan enable.
# The flop is taken near the middle of its loads, and never from a leaf that
# it alone loads, so that no clock buffer is left driving nothing.
set sole_loads 0
foreach inst [dict get $spares sg13g2_sdfrbp_1] {
  if {[llength [input_loads [[$inst findITerm CLK] getNet]]] < 2} {
    dict set barred [$inst getName] 1
    incr sole_loads
  }
}
puts "metal: $sole_loads spare flops are the only load of their leaf and stay there"

set flop [take_spare sg13g2_sdfrbp_1 TRIG_BOTH \
  [list $fall_flop [[driver $host_bit] getInst] [read_gate 5] {*}[lmap pin $edge_pins {$pin getInst}]]]
set leaves {}
foreach net [$block getNets] {
  set name [name_of $net]
  if {![string match u_ctrl.config_* $name] || [catch {driver $net} source]} continue
  set register [$source getInst]
  if {![is_register $register] || [$register findITerm RESET_B] eq "NULL"} continue
  set leaf [[$register findITerm CLK] getNet]
  if {$leaf ni $leaves} {
    lappend leaves $leaf
  }
}
set leaf {}
set best Inf
foreach net $leaves {
  if {[llength [input_loads $net]] >= $::fanout_limit} continue
  set gap [distance $flop [[driver $net] getInst]]
  if {$gap < $best} {
    set best $gap
    set leaf $net
  }
}
if {$leaf eq ""} {
  error "metal_trig_both: no configuration leaf with a load to spare among [llength $leaves]"
}
set resets {}
foreach net $leaves {
  foreach load [input_loads $net] {
    set reset [[[$load getInst] findITerm RESET_B] getNet]
    if {$reset ne "NULL" && $reset ni $resets} {
      lappend resets $reset
    }
  }
}
set reset_net {}
set best Inf
foreach net $resets {
  if {[llength [input_loads $net]] >= $::fanout_limit} continue
  set gap [distance $flop [[driver $net] getInst]]
  if {$gap < $best} {
    set best $gap
    set reset_net $net
  }
}
if {$reset_net eq ""} {
  error "metal_trig_both: no reset net of the configuration registers with a load to spare"
}
join_pin $flop CLK $leaf
join_pin $flop D $host_bit
join_pin $flop RESET_B $reset_net
set trig_both [[$flop findITerm Q] getNet]
if {$trig_both eq "NULL"} {
  error "metal_trig_both: [name_of $flop] has no Q net"
}
puts "metal: TRIG_BOTH is [name_of $trig_both], clocked by [name_of $leaf] ([llength $leaves] configuration leaves)"

# Edge select
set select [take_spare sg13g2_mux2_1 "edge select" [concat [lmap pin $edge_pins {$pin getInst}] [list [[driver $previous] getInst]]]]
join_pin $select A0 $trig_fall
join_pin $select A1 $previous
join_pin $select S $trig_both
set edge_select [output_to $select X metal_edge_select]
foreach pin $edge_pins {
  join_pin [$pin getInst] [pin_name $pin] $edge_select
}

# Read data
# Each reg_rdata bit is loaded from an a21oi, ~((A1 & A2) | B1), whose B1 is
# low only for a mapped read, so a term T joins the read value where A2 is
# replaced by A2 & ~T. The CONFIG select is the net that the read multiplexer
# ANDs with TRIG_FALL for bit 3.
set config_select {}
foreach load [logic_loads $trig_fall] {
  set pin [pin_name $load]
  set pairs {A1 A2 A2 A1 B1 B2 B2 B1}
  if {[dict exists $pairs $pin] && [string match "sg13g2_a2*oi*" [master_of [$load getInst]]]} {
    lappend config_select [[[$load getInst] findITerm [dict get $pairs $pin]] getNet]
  }
}
if {[llength $config_select] != 1} {
  error "metal_trig_both: [llength $config_select] CONFIG selects found at TRIG_FALL, not 1"
}
set config_select [lindex $config_select 0]

set gate [read_gate 5]
set term [[$gate findITerm A2] getNet]
set invert [take_spare sg13g2_inv_2 "read bit 5, A2 inverted" [list $gate [[driver $term] getInst]]]
join_pin $invert A $term
set inverted [output_to $invert Y metal_read5_term_n]
set combine [take_spare sg13g2_a21oi_1 "read bit 5, CONFIG.TRIG_BOTH" [list $gate $invert [[driver $config_select] getInst]]]
join_pin $combine A1 $config_select
join_pin $combine A2 $trig_both
join_pin $combine B1 $inverted
join_pin $gate A2 [output_to $combine Y metal_read5_term]

# ID bit 0: A2 & ~word0, from an inverted word-0 select with one AND, or
# from a true one with an inverter and a NOR
set gate [read_gate 0]
set term [[$gate findITerm A2] getNet]
lassign $word_zero word_net word_polarity
if {$word_polarity eq "low"} {
  set combine [take_spare sg13g2_and2_1 "read bit 0, ID bit 0" [list $gate [[driver $word_net] getInst]]]
  join_pin $combine A $term
  join_pin $combine B $word_net
  join_pin $gate A2 [output_to $combine X metal_read0_term]
} else {
  set invert [take_spare sg13g2_inv_2 "read bit 0, A2 inverted" [list $gate [[driver $term] getInst]]]
  join_pin $invert A $term
  set inverted [output_to $invert Y metal_read0_term_n]
  set combine [take_spare sg13g2_nor2_1 "read bit 0, ID bit 0" [list $gate $invert [[driver $word_net] getInst]]]
  join_pin $combine A $inverted
  join_pin $combine B $word_net
  join_pin $gate A2 [output_to $combine Y metal_read0_term]
}

# Loads and lengths of every net that the fix changed
set failures 0
foreach net $touched {
  set loads [llength [input_loads $net]]
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double($micron)}]
  set before [expr {[dict exists $spans_before [$net getName]] ? [dict get $spans_before [$net getName]] : 0.0}]
  puts [format "metal: net %s, %d loads, pins span %.1f um (%.1f before)" [name_of $net] $loads $span $before]
  if {$loads > $fanout_limit} {
    puts "metal: FAIL, [name_of $net] drives $loads loads, over the limit of $fanout_limit"
    incr failures
  }
  # A connection that makes a net longer than this needs a spare buf_4 on the way.
  if {$span > $long_net_limit && $span > $before + 1.0} {
    puts [format "metal: FAIL, %s now spans %.1f um, over %.0f um without a buffer" [name_of $net] $span $long_net_limit]
    incr failures
  }
}
if {$failures} {
  error "metal_trig_both: $failures nets over the fanout or length limit"
}

# Routing of the changed nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [dict size $used] spares used, [llength $new_nets] nets made, [llength $joins] pins joined, [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
if {![file exists $::env(DRC_REPORT)] || [file size $::env(DRC_REPORT)] > 0} {
  error "metal_trig_both: routing violations or no report, see $::env(DRC_REPORT)"
}

# Antennas are mended in metal, never with a diode cell, so a violation stops here.
set violations [check_antennas]
if {$violations > 0} {
  error "metal_trig_both: $violations antenna violations after routing"
}
puts "metal: no antenna violation"

# Records
set handle [open $::env(USED) w]
puts $handle "# Generated by flow/metal_trig_both.tcl: spares used by the 2.2 fix (name, master, role)"
dict for {name entry} $used {
  lassign $entry master role
  puts $handle [join [list $name $master $role] "\t"]
}
close $handle
set handle [open $::env(TOUCHED) w]
puts $handle "# Generated by flow/metal_trig_both.tcl: input pins of the nets that the 2.2 fix routed again (net, instance, pin)"
foreach net $touched {
  foreach iterm [input_loads $net] {
    puts $handle [join [list [name_of $net] [name_of [$iterm getInst]] [pin_name $iterm]] "\t"]
  }
}
close $handle
set handle [open $::env(CHANGES) w]
foreach entry $joins {
  puts $handle [join $entry "\t"]
}
close $handle
write_db $::env(OUT)
