# Trees of both resets and scan_en, built again on the global placement

source [file join [file dirname [info script]] tree_build.tcl]

set block [ord::get_db_block]
set prefix $::env(ACQ_PREFIX)
set micron [$block getDbUnitsPerMicron]
set span [expr {90 * $micron}]

set roots [::tree_roots $block $prefix]

set built {}
foreach name {core_reset apb_reset} {
  set root [dict get $roots $name]
  set driver [::tree_driver $root]
  lassign [::tree_point [$driver getInst]] x y
  lappend built {*}[::tree_build $block $root $name 7 $span $x $y 1 $::env(ACQ_TREE_INVERTERS)]
}
set scan_port [$block findBTerm scan_en]
set box [[lindex [$scan_port getBPins] 0] getBBox]
set core_area [$block getCoreArea]
set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_area xMin]), [$core_area xMax])}]
set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_area yMin]), [$core_area yMax])}]
lappend built {*}[::tree_build $block [$scan_port getNet] scan_en 8 $span $x $y 1]

::tree_size $built 0.5
global_connect
