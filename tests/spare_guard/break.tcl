# One bad case of the spare guard on a fixed layout: CASE names what is broken
read_db $::env(ODB)
set block [ord::get_db_block]
set used {}
set handle [open $::env(USED)]
foreach line [split [read $handle] "\n"] {
  if {$line ne "" && [string index $line 0] ne "#"} { dict set used [lindex [split $line "\t"] 0] 1 }
}
close $handle

# First unused spare gate with two inputs, and a used spare
set gate {}
foreach inst [$block getInsts] {
  if {[string match spare_*_nand2_* [$inst getName]] && ![dict exists $used [$inst getName]]} {
    set gate $inst
    break
  }
}
set spare [$block findInst [lindex [dict keys $used] 0]]

switch $::env(CASE) {
  untouched {
    $gate setDoNotTouch 0
  }
  untied {
    set pin [$gate findITerm B]
    set tie [$pin getNet]
    $gate setDoNotTouch 0
    $tie setDoNotTouch 0
    $pin disconnect
    $tie setDoNotTouch 1
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set other [$iterm getNet] }
    }
    $pin connect $other
    $gate setDoNotTouch 1
  }
  flag {
    [[$gate findITerm A] getNet] setDoNotTouch 0
  }
  moved {
    lassign [$spare getLocation] x y
    $spare setPlacementStatus PLACED
    $spare setLocation [expr {$x + 480}] $y
  }
  default {
    error "break: unknown case $::env(CASE)"
  }
}
source [file join [file dirname [info script]] .. .. flow spare_guard.tcl]
::spare_guard $::env(CASE) $::env(SPARE_LIST) $::env(USED)
