# Hold repair on the routed layout, timed on its extracted wires

define_corners slow typ fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_TYP) {
  read_liberty -corner typ $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Wires of the routed layout
# Nets that the repair splits or adds are timed on placement estimates, while
# every other net keeps its extracted wire.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner typ $::env(SPEF_TYP)
read_spef -corner fast $::env(SPEF_FAST)
puts [format "eco before repair: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Fill cells out of the way
set block [ord::get_db_block]
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
    lappend fill_masters [$master getName]
  }
}
remove_fillers
global_route -start_incremental

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Clock leaves sized on the extracted wires at the three corners
source [file join [file dirname [info script]] clock_trim.tcl]

# Hold repair
# This timer reads the extracted layout 2 to 4 ps more kindly than sign-off,
# and the nets that the repair touches are timed on placement estimates until
# they are routed. A margin of 80 ps keeps sign-off above 50 ps with room for
# both. Only the ends under the margin are repaired, or the repair pads every
# SRAM input up to 130 ps with some 30 buffers.
set hold_margin 0.080
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose

# New and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"

# Only the changed cells may move.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_masters
global_connect

# Routes of the touched nets
set touched {}
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1

# The same antenna margin as after the first detailed route, for the nets
# routed again here
source [file join [file dirname [info script]] antenna_margin.tcl]

# The router writes its report of the whole layout even when it is clean,
# and then leaves it empty.
if {![file exists $::env(DRC_REPORT)] || [file size $::env(DRC_REPORT)] > 0} {
  error "eco_hold: routing violations or no report, see $::env(DRC_REPORT)"
}

global_connect
write_db $::env(OUT)
