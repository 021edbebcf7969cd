# Release 1.2 on the routed 1.1 layout: CONFIG.TRIG_FALL by a functional ECO
#
# We open the database that the 1.1 final stage reads (hold repair and fill
# done), find each point of the change from register and net names, and add
# the smallest patch that equivalence with the resynthesized RTL proves. Every
# 1.1 cell stays where it is, except fill that makes room for a new cell.

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Names of the database, without the escapes of bus brackets
set nets_by_name {}
foreach net [$block getNets] {
  dict set nets_by_name [string map {\\ {}} [$net getName]] $net
}

proc find_net {name} {
  if {![dict exists $::nets_by_name $name]} {
    error "eco_trig_fall: no net $name"
  }
  return [dict get $::nets_by_name $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_trig_fall: [$net getName] has no driving cell"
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

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

proc expect_master {iterm pattern what} {
  if {![string match $pattern [master_of $iterm]]} {
    error "eco_trig_fall: $what is [master_of $iterm] ([[$iterm getInst] getName]), not $pattern"
  }
}

# Logic loads of a net: inputs of gates, not the D or scan pins of registers
proc logic_loads {net} {
  set loads {}
  foreach iterm [input_loads $net] {
    if {![is_register [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Register outputs in the combinational fan-in of an instance's inputs
proc fanin_registers {inst} {
  set found {}
  set seen {}
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {[catch {driver $net} source]} continue
      set from [$source getInst]
      if {[is_register $from]} {
        lappend found [string map {\\ {}} [$net getName]]
      } else {
        lappend queue $from
      }
    }
  }
  return $found
}

# New cells and nets
set added {}
proc add_cell {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco_trig_fall: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::nets_by_name $name $net
  return $net
}

# Nets whose pins change, so their wires are routed again
set touched {}
proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Loads that each net had before the patch, to check the fanout limit after it
set fanout_limit 8

global_route -start_incremental

# Configuration bit
# The new register copies host_wdata[3] on the same gated clock, reset and
# scan enable as TRIG_EN, its neighbour in the configuration group.
set trig_enable [[driver [find_net u_ctrl.config_trig_enable]] getInst]
set host_bit [find_net {u_ctrl.host_wdata[3]}]
set trig_fall [add_net u_ctrl.config_trig_fall]
set flop [add_cell [[$trig_enable getMaster] getName] {u_ctrl.config_trig_fall$_DFF_PP0_}]
connect $flop D $host_bit
connect $flop Q $trig_fall
foreach pin {CLK RESET_B} {
  connect $flop $pin [[$trig_enable findITerm $pin] getNet]
}

# Edge select at the trigger samples
# The gate that forms the rising edge reads each sample through an XOR with
# TRIG_FALL, so both samples see the same select in the same cycle.
set sample [find_net u_ctrl.trig_sample]
set previous [find_net u_ctrl.trig_previous]
foreach {net label} [list $sample sample $previous previous] {
  set loads [logic_loads $net]
  if {[llength $loads] != 1} {
    error "eco_trig_fall: trig_$label has [llength $loads] logic loads, not 1"
  }
  set load [lindex $loads 0]
  set select [add_cell sg13g2_xor2_1 eco_gate_trig_${label}_select]
  set selected [add_net eco_trig_${label}_selected]
  connect $select A $net
  connect $select B $trig_fall
  connect $select X $selected
  connect [$load getInst] [pin_name $load] $selected
}

# Reserved CONFIG bits
# Synthesis forms |host_wdata[10:3] once, as a NAND of two NOR4s, for both
# CTRL (bits 31:3) and CONFIG (bits 15:3). The CONFIG branch gets its own
# |host_wdata[10:4] from a NOR3 of bits 6:4 and the same upper NOR4.
set low_nor [lindex [logic_loads $host_bit] 0]
expect_master $low_nor sg13g2_nor4_1 "the reserved-bit gate of host_wdata\[3\]"
set low_out [[[$low_nor getInst] findITerm Y] getNet]
set any_nand [lindex [logic_loads $low_out] 0]
expect_master $any_nand sg13g2_nand2_1 "the gate after [[$low_nor getInst] getName]"
set upper_nor {}
foreach pin {A B} {
  set net [[[$any_nand getInst] findITerm $pin] getNet]
  if {$net ne $low_out} {
    set upper_nor $net
  }
}
set any_bits [[[$any_nand getInst] findITerm Y] getNet]
set config_branch {}
foreach load [logic_loads $any_bits] {
  set sources [fanin_registers [$load getInst]]
  if {{u_ctrl.host_wdata[15]} in $sources && {u_ctrl.host_wdata[16]} ni $sources} {
    lappend config_branch $load
  }
}
if {[llength $config_branch] != 1} {
  error "eco_trig_fall: [llength $config_branch] CONFIG branches of [$any_bits getName], not 1"
}
set reserved_nor [add_cell sg13g2_nor3_1 eco_gate_reserved_low]
set reserved_low [add_net eco_reserved_low]
foreach pin {B C D} new {A B C} {
  connect $reserved_nor $new [[[$low_nor getInst] findITerm $pin] getNet]
}
connect $reserved_nor Y $reserved_low
set reserved_nand [add_cell sg13g2_nand2_1 eco_gate_reserved_config]
set reserved_config [add_net eco_reserved_config]
connect $reserved_nand A $reserved_low
connect $reserved_nand B $upper_nor
connect $reserved_nand Y $reserved_config
set branch [lindex $config_branch 0]
connect [$branch getInst] [pin_name $branch] $reserved_config

# Read data
# Each reg_rdata bit is loaded from an a21oi, ~((A1 & A2) | B1), whose B1 is
# low only for a mapped read. A term T joins the read value when A2 is
# replaced by A2 & ~T.
proc read_gate {bit} {
  set flop [[driver [find_net "u_ctrl.reg_rdata\[$bit\]"]] getInst]
  set gate [driver [[$flop findITerm D] getNet]]
  expect_master $gate sg13g2_a21oi_1 "the read gate of reg_rdata\[$bit\]"
  return [$gate getInst]
}

# ID bit 1: within a mapped read, word 0 is host_addr[5:2] = 0.
set word_zero [add_cell sg13g2_nor4_1 eco_gate_read_word_zero]
set word_zero_net [add_net eco_read_word_zero]
foreach pin {A B C D} bit {2 3 4 5} {
  connect $word_zero $pin [find_net "u_ctrl.host_addr\[$bit\]"]
}
connect $word_zero Y $word_zero_net
set gate [read_gate 1]
set id_term [add_cell sg13g2_nor2b_1 eco_gate_read_id]
set id_net [add_net eco_read_id]
connect $id_term A $word_zero_net
connect $id_term B_N [[$gate findITerm A2] getNet]
connect $id_term Y $id_net
connect $gate A2 $id_net

# CONFIG bit 3: the CONFIG select is the net that the read multiplexer ANDs
# with TRIG_EN for bit 2.
set config_select {}
foreach load [logic_loads [find_net u_ctrl.config_trig_enable]] {
  set pin [pin_name $load]
  set pairs {A1 A2 A2 A1 B1 B2 B2 B1}
  if {[dict exists $pairs $pin] && [string match "sg13g2_a2*oi*" [master_of $load]]} {
    set partner [dict get $pairs $pin]
    lappend config_select [[[$load getInst] findITerm $partner] getNet]
  }
}
if {[llength $config_select] != 1} {
  error "eco_trig_fall: [llength $config_select] CONFIG selects found at TRIG_EN, not 1"
}
set fall_nand [add_cell sg13g2_nand2_1 eco_gate_read_fall_select]
set fall_select [add_net eco_read_fall_select]
connect $fall_nand A [lindex $config_select 0]
connect $fall_nand B $trig_fall
connect $fall_nand Y $fall_select
set gate [read_gate 3]
set fall_term [add_cell sg13g2_and2_1 eco_gate_read_fall]
set fall_net [add_net eco_read_fall]
connect $fall_term A [[$gate findITerm A2] getNet]
connect $fall_term B $fall_select
connect $fall_term X $fall_net
connect $gate A2 $fall_net

# Placement
# Each new cell takes the place of a run of fill cells exactly as wide as
# itself, nearest to the cells that it connects, so no 1.1 cell moves and no
# new fill is needed.
set removed_fill {}
proc place_in_fill {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      set box [$cell getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    error "eco_trig_fall: [$inst getName] connects no placed cell"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]

  set rows {}
  foreach cell [$::block getInsts] {
    if {[[$cell getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$cell getLocation] fill_x fill_y
    dict lappend rows $fill_y [list $fill_x [[$cell getMaster] getWidth] $cell]
  }
  set best {}
  set best_distance Inf
  dict for {row_y cells} $rows {
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy >= $best_distance} continue
    set cells [lsort -integer -index 0 $cells]
    set total [llength $cells]
    for {set first 0} {$first < $total} {incr first} {
      set start [lindex $cells $first 0]
      set end $start
      set last $first
      while {$last < $total && [lindex $cells $last 0] == $end && $end - $start < $width} {
        set end [expr {$end + [lindex $cells $last 1]}]
        incr last
      }
      if {$end - $start != $width} continue
      set distance [expr {$dy + abs($start + $width / 2 - $x)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $start $row_y [lrange $cells $first [expr {$last - 1}]]]
      }
    }
  }
  if {$best eq ""} {
    error "eco_trig_fall: no run of fill as wide as [$inst getName]"
  }
  lassign $best start row_y fills
  set orient [[lindex $fills 0 2] getOrient]
  foreach fill $fills {
    set cell [lindex $fill 2]
    lappend ::removed_fill [$cell getName]
    odb::dbInst_destroy $cell
  }
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  puts [format "eco: %s at (%.2f, %.2f), %.1f um from its connections, in place of %d fill cells" \
    [$inst getName] [expr {$start / 1000.0}] [expr {$row_y / 1000.0}] [expr {$best_distance / 1000.0}] [llength $fills]]
}

foreach inst $added {
  place_in_fill $inst
}

# Scan
# Chains are traced from scan_in through buffers and inverter pairs. The new
# register joins the nearest link of a shortest clk chain, so the chains stay
# within one register of each other.
proc scan_next {net} {
  set found {}
  set seen {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [input_loads $current] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [pin_name $iterm]
      if {$pin eq "SCD" && $parity == 0} {
        lappend found $iterm
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $parity]
      } elseif {$pin eq "A" && [string match sg13g2_inv* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      }
    }
  }
  return $found
}

set chains {}
foreach port [$block getBTerms] {
  set name [string map {\\ {}} [$port getName]]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> number]} continue
  set chain {}
  set net [$port getNet]
  while {1} {
    set next [scan_next $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "eco_trig_fall: [$net getName] reaches [llength $next] scan inputs"
    }
    set member [[lindex $next 0] getInst]
    lappend chain $member
    set net [[$member findITerm Q] getNet]
  }
  dict set chains $number $chain
}

proc root_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [[driver $net] getInst]
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      set input [$source findITerm CLK]
    }
    set net [$input getNet]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_root [root_of $flop]
set shortest Inf
dict for {number chain} $chains {
  if {[root_of [lindex $chain 0]] eq $clock_root && [llength $chain] < $shortest} {
    set shortest [llength $chain]
  }
}
lassign [center $flop] flop_x flop_y
set best_distance Inf
dict for {number chain} $chains {
  if {[llength $chain] != $shortest || [root_of [lindex $chain 0]] ne $clock_root} continue
  for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    lassign [center [lindex $chain $index]] from_x from_y
    lassign [center [lindex $chain [expr {$index + 1}]]] to_x to_y
    set distance [expr {abs($from_x - $flop_x) + abs($from_y - $flop_y) + abs($to_x - $flop_x) + abs($to_y - $flop_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set link [list $number $index]
    }
  }
}
lassign $link number index
set chain [dict get $chains $number]
set after [lindex $chain [expr {$index + 1}]]
connect $flop SCD [[$after findITerm SCD] getNet]
connect $after SCD $trig_fall
puts "eco: [$flop getName] joins chain $number ($shortest registers) between\
  [[lindex $chain $index] getName] and [$after getName]"
dict for {number chain} $chains {
  puts "eco: chain $number, [expr {[llength $chain] + ($number == [lindex $link 0])}] registers"
}

# The scan enable comes from the nearest scan_en net with a load to spare.
set best_distance Inf
set enable {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || $inst eq $flop} continue
  set net [$pin getNet]
  if {[llength [input_loads $net]] >= $fanout_limit} continue
  lassign [center [[driver $net] getInst]] drive_x drive_y
  set distance [expr {abs($drive_x - $flop_x) + abs($drive_y - $flop_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set enable $net
  }
}
connect $flop SCE $enable
puts "eco: scan enable from [$enable getName], now [llength [input_loads $enable]] loads"

# Fanout of every net that the patch loads
foreach net $touched {
  set loads [llength [input_loads $net]]
  if {$loads > $fanout_limit} {
    error "eco_trig_fall: [$net getName] drives $loads loads, over the limit of $fanout_limit"
  }
  puts "eco: net [string map {\\ {}} [$net getName]] drives $loads loads"
}

# Legalization with every 1.1 cell locked
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set places {}
foreach inst $added {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
    error "eco_trig_fall: legalization moved [$inst getName]"
  }
}
check_placement -verbose
global_connect

# Routing of the touched nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $added] cells added, [llength $removed_fill] fill cells removed, [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
if {![file exists $::env(DRC_REPORT)] || [file size $::env(DRC_REPORT)] > 0} {
  error "eco_trig_fall: routing violations or no report, see $::env(DRC_REPORT)"
}

# Antennas of the rerouted nets, repaired and routed again while any remain
set round 0
while {[set violations [check_antennas]] > 0} {
  if {[incr round] > 3} {
    error "eco_trig_fall: $violations antenna violations after three repairs"
  }
  repair_antennas
  detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
  if {[file size $::env(DRC_REPORT)] > 0} {
    error "eco_trig_fall: routing violations after antenna repair, see $::env(DRC_REPORT)"
  }
}
puts "eco: $round antenna repairs"

# Fill of any row gap that legalization left, with the FILL_CELLS of flow/route.mk
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set cells [llength [$block getInsts]]
filler_placement $fill_masters
puts "eco: [expr {[llength [$block getInsts]] - $cells}] fill cells added"
global_connect

set handle [open $::env(CHANGES) w]
foreach inst $added {
  puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_fill {
  puts $handle "removed $name"
}
close $handle
write_db $::env(OUT)
