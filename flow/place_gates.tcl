# Register-level clock gates at the centroid of their loads

# A gate that drives other gates is a root gate and stays where the floorplan
# put it; detailed placement legalizes the moved gates.
set block [ord::get_db_block]
set moved 0
foreach gate [$block getInsts] {
  if {[$gate findITerm GCLK] eq "NULL"} continue
  set loads {}
  set root 0
  foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$pin isInputSignal]} continue
    set load [$pin getInst]
    if {[$load findITerm GCLK] ne "NULL"} { set root 1 }
    lappend loads $load
  }
  if {$root} continue
  if {[llength $loads] == 0} { error "place_gates: [$gate getName] drives nothing" }
  set x 0
  set y 0
  foreach load $loads {
    set box [$load getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  $gate setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $gate setPlacementStatus PLACED
  incr moved
}
puts "place_gates: $moved register-level clock gates at the centroid of their loads"
