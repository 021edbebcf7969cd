# Antenna diodes at the block inputs and the SRAM pins

# The chip joins our input pins with wire we never see, and the abstract we
# hand over carries no antenna figures for them. A diode beside each gate that
# such a net reaches keeps that gate safe whatever the chip routes, so nothing
# here depends on a ratio the router can compute.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "antenna_diodes: no sg13g2_antennanp in the libraries"
}
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]

# Placed cells stay put
set ::antenna_held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend ::antenna_held $inst [$inst getLocation]
    $inst setPlacementStatus LOCKED
  }
}

# The diode starts on top of the pin, and legalization moves it to the
# nearest free site.
set ::antenna_diodes {}
proc place_antenna_diode {block master width height kind pin} {
  set index [llength $::antenna_diodes]
  set name "antenna_${kind}_$index"
  set diode [odb::dbInst_create $block $master $name]
  # A kept tree net takes the diode with its flag lifted for the moment
  set net [$pin getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [[$pin getInst] getLocation] x y
  }
  $diode setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $diode setPlacementStatus PLACED
  lappend ::antenna_diodes [list $diode $kind $x $y]
}

# Every sink of each input port
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      place_antenna_diode $block $diode_master $diode_width $diode_height port $pin
    }
  }
}

# SRAM pins: each gate on read data, and each input the abstract leaves
# without a gate area
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$pin isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          place_antenna_diode $block $diode_master $diode_width $diode_height sram_out $sink
        }
      }
    } elseif {[$pin isInputSignal]} {
      set mterm [$pin getMTerm]
      set gate_area {}
      if {[$mterm hasDefaultAntennaModel]} {
        set gate_area [[$mterm getDefaultAntennaModel] getGateArea]
      }
      if {[llength $gate_area] == 0} {
        place_antenna_diode $block $diode_master $diode_width $diode_height sram_in $pin
      }
    }
  }
}

# Legalize the diodes alone
detailed_placement
global_connect
foreach {inst location} $::antenna_held {
  $inst setPlacementStatus PLACED
}
check_placement

# Moved cells, and how far each diode sits from its pin
set moved 0
foreach {inst location} $::antenna_held {
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
set counts [dict create port 0 sram_out 0 sram_in 0]
set farthest 0
foreach entry $::antenna_diodes {
  lassign $entry diode kind x y
  dict incr counts $kind
  lassign [$diode getLocation] left bottom
  set distance [expr {abs($left + $diode_width / 2 - $x) + abs($bottom + $diode_height / 2 - $y)}]
  set farthest [expr {max($farthest, $distance)}]
}
set microns [$block getDbUnitsPerMicron]
puts [format "antenna_diodes: %d at input ports, %d at SRAM read data, %d at SRAM inputs, %d placed cells moved, farthest %.1f um from its pin" \
  [dict get $counts port] [dict get $counts sram_out] [dict get $counts sram_in] $moved [expr {double($farthest) / $microns}]]

# Timing with the diodes
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
